// ----------------------------------------------------------------------
// age_config_sync.sv  Core side of the LOAD and status handshakes
// ----------------------------------------------------------------------
module age_config_sync
  import age_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // request from the fabric, its fields held while it is high
  input  logic                               request,
  input  logic                               request_load,
  input  logic [3:0]                         request_index,
  input  logic [3:0]                         stage_chunk_log2,
  input  logic [SOURCES-1:0][OFFSET_BITS-1:0] stage_base,
  input  logic [SOURCES-1:0][2:0]            stage_size,

  // answer to the fabric, held while the acknowledge is high
  output logic                               acknowledge,
  output logic                               load_accepted,
  output logic [31:0]                        snapshot,
  output logic                               running,

  // idle of every unit
  input  logic [SOURCES-1:0]                 ingress_empty,
  input  logic                               spine_busy,
  input  logic [SLICES-1:0]                  slice_idle,
  input  logic [SLICES-1:0]                  drain_empty,

  // status counters
  input  logic [SOURCES-1:0][15:0]           chunk_count,
  input  logic [SOURCES-1:0][15:0]           dup_count,

  // configuration to the slices
  output logic [SOURCES*LINE_BITS-1:0]       cfg_base,
  output logic [SOURCES*7-1:0]               cfg_mask,
  output logic [6:0]                         cfg_chunk_mask,
  output logic                               cfg_load
);

  // ====================================================================
  // Running flag
  // ====================================================================

  logic warmup_q;
  logic running_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup_q  <= 1'b0;
      running_q <= 1'b0;
    end else begin
      warmup_q  <= 1'b1;
      running_q <= warmup_q;
    end
  end

  assign running = running_q;

  // ====================================================================
  // Core idle
  // ====================================================================

  logic [SLICES-1:0] slice_idle_q;
  logic              core_idle_q;

  // Every unit registers its own flag, so the views are a cycle old. A
  // LOAD needs the peers stopped, and with nothing entering an old idle
  // is still true.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_idle_q <= '0;
      core_idle_q  <= 1'b0;
    end else begin
      slice_idle_q <= slice_idle;
      core_idle_q  <= (&ingress_empty) & ~spine_busy & (&slice_idle_q) & (&drain_empty);
    end
  end

  // ====================================================================
  // Request handshake
  // ====================================================================

  logic       request_sync;
  logic       seen_low_q;
  logic       start;
  logic       act_q;
  logic       act_load_q;
  logic [3:0] act_index_q;
  logic       acknowledge_q;
  logic       accept;

  age_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // A request that was raised before or during the reset is never taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
    end else if (~request_sync) begin
      seen_low_q <= 1'b1;
    end
  end

  assign start = request_sync & seen_low_q & running_q & ~acknowledge_q & ~act_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_q <= 1'b0;
    end else begin
      act_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      act_load_q  <= request_load;
      act_index_q <= request_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (act_q) begin
      acknowledge_q <= 1'b1;
    end else if (~request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  assign acknowledge = acknowledge_q;
  assign accept      = act_q & act_load_q & core_idle_q;

  // ====================================================================
  // Answer, no reset
  // ====================================================================

  logic [31:0] status_word;
  logic        load_accepted_q;
  logic [31:0] snapshot_q;
  logic        link_enabled_q;

  always_comb begin
    status_word = '0;
    if (act_index_q == 4'd0) begin
      status_word[1:0] = {link_enabled_q, core_idle_q};
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (act_index_q == 4'(1 + s)) begin
        status_word[15:0] = chunk_count[s];
      end
      if (act_index_q == 4'(8 + s)) begin
        status_word[15:0] = dup_count[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act_q & act_load_q) begin
      load_accepted_q <= core_idle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (act_q & ~act_load_q) begin
      snapshot_q <= status_word;
    end
  end

  assign load_accepted = load_accepted_q;
  assign snapshot      = snapshot_q;

  // ====================================================================
  // Accepted LOAD
  // ====================================================================

  logic accept_q;
  logic load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enabled_q <= 1'b0;
      accept_q       <= 1'b0;
      load_q         <= 1'b0;
    end else begin
      link_enabled_q <= link_enabled_q | accept;
      accept_q       <= accept;
      load_q         <= accept_q;
    end
  end

  assign cfg_load = load_q;

  // ====================================================================
  // Core copy of the configuration, kept through the core reset
  // ====================================================================

  logic [3:0]                          chunk_log2_q;
  logic [SOURCES-1:0][OFFSET_BITS-1:0] base_q;
  logic [SOURCES-1:0][2:0]             size_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      chunk_log2_q <= stage_chunk_log2;
      base_q       <= stage_base;
      size_q       <= stage_size;
    end
  end

  // ====================================================================
  // Slice configuration, one cycle after the copy
  // ====================================================================

  logic [SOURCES*LINE_BITS-1:0] cfg_base_q;
  logic [SOURCES*7-1:0]         cfg_mask_q;
  logic [6:0]                   cfg_chunk_mask_q;
  logic [SOURCES*LINE_BITS-1:0] base_used;
  logic [SOURCES*7-1:0]         mask_used;
  logic [3:0]                   chunk_used;

  // SIZE 6 and 7 act as 5, CHUNK_LOG2 is clamped to 6 to 10
  for (genvar s = 0; s < SOURCES; s++) begin : g_region
    logic [2:0] size_clamped;

    assign size_clamped                   = (size_q[s] > 3'd5) ? 3'd5 : size_q[s];
    assign mask_used[7*s +: 7]            = ~(7'h7f << (size_clamped + 3'd2));
    assign base_used[LINE_BITS*s +: LINE_BITS] = base_q[s][OFFSET_BITS-1:3] & ~{3'b000, mask_used[7*s +: 7]};
  end

  assign chunk_used = (chunk_log2_q < 4'd6) ? 4'd6 : (chunk_log2_q > 4'd10) ? 4'd10 : chunk_log2_q;

  always_ff @(posedge clk) begin
    cfg_base_q       <= base_used;
    cfg_mask_q       <= mask_used;
    cfg_chunk_mask_q <= ~(7'h7f << (chunk_used - 4'd3));
  end

  assign cfg_base       = cfg_base_q;
  assign cfg_mask       = cfg_mask_q;
  assign cfg_chunk_mask = cfg_chunk_mask_q;

endmodule
