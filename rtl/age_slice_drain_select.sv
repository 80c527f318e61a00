// ----------------------------------------------------------------------
// age_slice_drain_select.sv  Drain source choice and read command
// ----------------------------------------------------------------------
module age_slice_drain_select
  import age_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // next line of each source
  input  logic [SOURCES-1:0]           drain_marked,
  input  logic [SOURCES*LINE_BITS-1:0] drain_line,
  input  logic [SOURCES*2-1:0]         drain_bank,
  input  logic [SOURCES*8-1:0]         drain_row,

  // free room in the drain buffer
  input  logic                         space,

  // chosen source, clears its mark and moves its pointer
  output logic [SOURCES-1:0]           advance,
  output logic                         issue,

  // read command, drives the SRAM in the next cycle
  output logic                         read_valid,
  output logic [2:0]                   read_src,
  output logic [1:0]                   read_bank,
  output logic [7:0]                   read_row,
  output logic [LINE_BITS-1:0]         read_line
);

  logic [SOURCES-1:0]   request;
  logic [2:0]           pick_src;
  logic [1:0]           pick_bank;
  logic [7:0]           pick_row;
  logic [LINE_BITS-1:0] pick_line;

  assign request = space ? drain_marked : '0;

  age_slice_arbiter #(
    .WIDTH (SOURCES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (advance)
  );

  assign issue = |advance;

  // one-hot select of the winner
  always_comb begin
    pick_src  = '0;
    pick_bank = '0;
    pick_row  = '0;
    pick_line = '0;
    for (int s = 0; s < SOURCES; s++) begin
      pick_src  = pick_src | ({3{advance[s]}} & 3'(s));
      pick_bank = pick_bank | ({2{advance[s]}} & drain_bank[2*s +: 2]);
      pick_row  = pick_row | ({8{advance[s]}} & drain_row[8*s +: 8]);
      pick_line = pick_line | ({LINE_BITS{advance[s]}} & drain_line[LINE_BITS*s +: LINE_BITS]);
    end
  end

  // read command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_src  <= pick_src;
      read_bank <= pick_bank;
      read_row  <= pick_row;
      read_line <= pick_line;
    end
  end

endmodule
