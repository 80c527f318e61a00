// ----------------------------------------------------------------------
// age_drain_relay.sv  Registered two-entry relay on a drain bus
// ----------------------------------------------------------------------
module age_drain_relay
  import age_pkg::*;
#(
  // 1 where out_ready comes from a port: the head register is then held
  // by a select on the free clock instead of a clock gate, so that the
  // port's ready reaches only register data inputs.
  parameter bit READY_FROM_PORT = 1'b0
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // toward the slice
  input  logic                 in_valid,
  input  logic [2:0]           in_src,
  input  logic [LINE_BITS-1:0] in_line,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic                 in_chunk_end,
  output logic                 in_ready,

  // toward the drain pins
  output logic                 out_valid,
  output logic [2:0]           out_src,
  output logic [LINE_BITS-1:0] out_line,
  output logic [DATA_BITS-1:0] out_data,
  output logic                 out_chunk_end,
  input  logic                 out_ready,

  output logic                 empty
);

  localparam int ENTRY_BITS = 1 + 3 + LINE_BITS + DATA_BITS;

  // ====================================================================
  // Handshake
  // ====================================================================

  logic head_valid_q;
  logic skid_valid_q;
  logic ready_q;
  logic accept;
  logic head_free;
  logic head_valid_next;
  logic skid_valid_next;

  assign accept    = in_valid & ready_q;
  assign head_free = ~head_valid_q | out_ready;

  always_comb begin
    head_valid_next = head_valid_q;
    skid_valid_next = skid_valid_q;
    if (head_free) begin
      head_valid_next = skid_valid_q | accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // Ready is registered toward the source, so it is taken from the next
  // state and falls on the edge that fills the skid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      ready_q      <= ~(head_valid_next & skid_valid_next);
    end
  end

  assign in_ready = ready_q;

  // ====================================================================
  // Skid and head registers
  // ====================================================================

  logic                  skid_load;
  logic                  skid_clk;
  logic                  head_clk;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] skid_q;
  logic [ENTRY_BITS-1:0] head_q;

  assign in_entry = {in_chunk_end, in_src, in_line, in_data};

  // While ready_q is high the skid is empty, so it may take the input in
  // every cycle that the head is held, valid or not, and in_valid reaches
  // no clock gate enable. Behind a port, out_ready must not reach one
  // either, so the skid then takes the input whenever the head holds a line.
  if (READY_FROM_PORT) begin : g_skid_registered
    assign skid_load = ready_q & head_valid_q;
  end else begin : g_skid_free
    assign skid_load = ready_q & ~head_free;
  end

  age_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= in_entry;
  end

  if (READY_FROM_PORT) begin : g_head_held
    always_ff @(posedge clk) begin
      if (head_free) begin
        head_q <= skid_valid_q ? skid_q : in_entry;
      end
    end
  end else begin : g_head_gated
    age_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_free),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= skid_valid_q ? skid_q : in_entry;
    end
  end

  assign out_valid = head_valid_q;
  assign {out_chunk_end, out_src, out_line, out_data} = head_q;

  // ====================================================================
  // Empty flag
  // ====================================================================

  logic empty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_q <= 1'b0;
    end else begin
      empty_q <= ~head_valid_q & ~skid_valid_q;
    end
  end

  assign empty = empty_q;

  // ====================================================================
  // Checks
  // ====================================================================

  // The checks start after eight edges in reset. A random start state in
  // the reset synchronizers can hold the reset low for a few edges before
  // the real reset arrives, and the state is not yet cleared after those.
  logic [3:0] reset_edges  = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (!reset_edges[3]) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges[3]) begin
      checks_armed <= 1'b1;
    end
  end

  // skid empty while ready, head filled first
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(ready_q && skid_valid_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(skid_valid_q && !head_valid_q));

  // no line taken into a full relay
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(accept && head_valid_q && skid_valid_q));

  // a waiting line holds still
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   out_valid && !out_ready |=> out_valid && $stable(head_q));

endmodule
