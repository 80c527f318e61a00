// ----------------------------------------------------------------------
// age_slice_queue.sv  Input lane and source queue
// ----------------------------------------------------------------------
module age_slice_queue
  import age_pkg::*;
#(
  parameter int SOURCE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // broadcast lane
  input  logic                 bc_valid,
  input  logic [LINE_BITS-1:0] bc_line,
  input  logic [DATA_BITS-1:0] bc_data,

  // region of this source
  input  logic [LINE_BITS-1:0] base,
  input  logic [6:0]           mask,

  // drain pointer of this source and its move in this cycle
  input  logic [LINE_BITS-1:0] pointer,
  input  logic [6:0]           drain_slot,
  input  logic                 advance,

  // scoreboard lookup for the lane
  output logic [6:0]           lane_slot,
  input  logic                 lane_marked,

  // queue head
  input  logic                 grant,
  output logic                 head_want,
  output logic                 head_duplicate,
  output logic [6:0]           head_slot,
  output logic [1:0]           head_bank,
  output logic [7:0]           head_row,
  output logic [DATA_BITS-1:0] head_data,

  output logic                 empty
);

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [6:0]           slot;
    logic [1:0]           bank;
    logic [7:0]           row;
  } entry_t;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------
  logic                 lane_valid;
  logic [LINE_BITS-1:0] lane_line;
  logic [DATA_BITS-1:0] lane_data;
  logic                 lane_clk;

  age_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= bc_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_line <= bc_line;
    lane_data <= bc_data;
  end

  // ------------------------------------------------------------------
  // Ring slot, bank and row
  // ------------------------------------------------------------------
  logic [LINE_BITS-1:0] lane_place;
  entry_t               lane_entry;

  assign lane_slot  = lane_line[6:0] & mask;
  // The top clears the base bits under the mask, so OR gives the sum.
  assign lane_place = base | {3'b000, lane_slot};

  assign lane_entry.data = lane_data;
  assign lane_entry.slot = lane_slot;
  assign lane_entry.bank = lane_place[1:0] + 2'(SOURCE);
  assign lane_entry.row  = lane_place[9:2];

  // ------------------------------------------------------------------
  // Distance and mark of every entry
  // ------------------------------------------------------------------
  // Each entry keeps its distance D to the drain pointer and the mark
  // of its slot up to date, so that the head outcome needs no subtract
  // and no scoreboard lookup in the arbitration cycle. Index
  // QUEUE_DEPTH stands for the input register.
  logic [QUEUE_DEPTH:0]   occupied;
  entry_t                 entries [QUEUE_DEPTH+1];
  logic [LINE_BITS-1:0]   distance [QUEUE_DEPTH+1];
  logic [QUEUE_DEPTH:0]   marked;
  logic [LINE_BITS-1:0]   next_distance [QUEUE_DEPTH+1];
  logic [QUEUE_DEPTH:0]   next_marked;
  logic                   pop;

  assign occupied[QUEUE_DEPTH] = 1'b0;
  assign entries[QUEUE_DEPTH]  = lane_entry;
  assign distance[QUEUE_DEPTH] = lane_line - pointer;
  assign marked[QUEUE_DEPTH]   = lane_marked;

  for (genvar k = 0; k <= QUEUE_DEPTH; k++) begin : gen_track
    logic set_hit;
    logic clear_hit;

    assign set_hit   = grant && head_slot == entries[k].slot;
    assign clear_hit = advance && drain_slot == entries[k].slot;

    assign next_distance[k] = advance ? distance[k] - LINE_BITS'(1) : distance[k];
    assign next_marked[k]   = (marked[k] || set_hit) && !clear_hit;
  end

  // ------------------------------------------------------------------
  // Queue, head in entry 0
  // ------------------------------------------------------------------
  // Entries move up by one on a pop, so that the head fields come
  // straight from flops into the bank arbitration.
  logic [QUEUE_DEPTH-1:0] shifted;
  logic [QUEUE_DEPTH-1:0] target;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    logic   load;
    logic   entry_clk;
    entry_t stored;

    // first free entry after the pop takes the lane
    assign shifted[i] = pop ? occupied[i+1] : occupied[i];
    if (i == 0) begin : gen_first
      assign target[i] = lane_valid && !shifted[i];
    end else begin : gen_next
      assign target[i] = lane_valid && !shifted[i] && shifted[i-1];
    end

    assign load = (pop && occupied[i+1]) || target[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[i] <= 1'b0;
      end else begin
        occupied[i] <= shifted[i] || target[i];
      end
    end

    // an occupied entry behind is always the one to move up
    always_ff @(posedge clk) begin
      if (!load) begin
        distance[i] <= next_distance[i];
        marked[i]   <= next_marked[i];
      end else if (occupied[i+1]) begin
        distance[i] <= next_distance[i+1];
        marked[i]   <= next_marked[i+1];
      end else begin
        distance[i] <= next_distance[QUEUE_DEPTH];
        marked[i]   <= next_marked[QUEUE_DEPTH];
      end
    end

    age_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= occupied[i+1] ? entries[i+1] : lane_entry;
    end

    assign entries[i] = stored;
  end

  // ------------------------------------------------------------------
  // Head outcome
  // ------------------------------------------------------------------
  logic in_ring;
  logic drained;

  assign in_ring = distance[0][9:7] == 3'b000 && (distance[0][6:0] & ~mask) == 7'd0;
  assign drained = distance[0][9];

  assign head_want      = occupied[0] && in_ring && !marked[0];
  assign head_duplicate = occupied[0] && ((in_ring && marked[0]) || drained);
  assign pop            = grant || head_duplicate;

  assign head_slot = entries[0].slot;
  assign head_bank = entries[0].bank;
  assign head_row  = entries[0].row;
  assign head_data = entries[0].data;

  assign empty = !lane_valid && !occupied[0];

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

  // The top's per-slice credits keep the queue from overflowing, and a
  // LOAD is taken only while the slice is idle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(lane_valid && !pop && occupied[QUEUE_DEPTH-1]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(grant && !head_want));

endmodule
