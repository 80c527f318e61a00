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

  // queue head
  input  logic                 pop,
  output logic                 head_valid,
  output logic [LINE_BITS-1:0] head_line,
  output logic [6:0]           head_slot,
  output logic [1:0]           head_bank,
  output logic [7:0]           head_row,
  output logic [DATA_BITS-1:0] head_data,

  output logic                 empty
);

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [LINE_BITS-1:0] line;
    logic [6:0]           slot;
    logic [1:0]           bank;
    logic [7:0]           row;
  } entry_t;

  localparam int ENTRY_BITS = DATA_BITS + LINE_BITS + 17;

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
  logic [6:0]           lane_slot;
  logic [LINE_BITS-1:0] lane_place;
  entry_t               lane_entry;

  assign lane_slot  = lane_line[6:0] & mask;
  assign lane_place = base + {3'b000, lane_slot};

  assign lane_entry.data = lane_data;
  assign lane_entry.line = lane_line;
  assign lane_entry.slot = lane_slot;
  assign lane_entry.bank = lane_place[1:0] + 2'(SOURCE);
  assign lane_entry.row  = lane_place[9:2];

  // ------------------------------------------------------------------
  // Queue
  // ------------------------------------------------------------------
  // Pointers are two bits wide so that every depth from 1 to 3 fits.
  localparam logic [1:0] LAST = 2'(QUEUE_DEPTH - 1);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  entry_t     entries [QUEUE_DEPTH];
  entry_t     head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 2'd0;
    end else begin
      if (lane_valid) begin
        write_pointer <= (write_pointer == LAST) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {1'b0, lane_valid} - {1'b0, pop};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    logic entry_clk;

    age_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (lane_valid && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= lane_entry;
    end

    assign entries[i] = stored;
  end

  // head
  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head = head | ({ENTRY_BITS{read_pointer == 2'(i)}} & entries[i]);
    end
  end

  assign head_valid = count != 2'd0;
  assign head_line  = head.line;
  assign head_slot  = head.slot;
  assign head_bank  = head.bank;
  assign head_row   = head.row;
  assign head_data  = head.data;

  assign empty = !lane_valid && count == 2'd0;

  // The top's per-slice credits keep the queue from overflowing.
  assert property (@(posedge clk) disable iff (!rst_n) !(lane_valid && !pop && count == 2'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 2'd0));

endmodule
