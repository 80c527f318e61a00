// ----------------------------------------------------------------------
// age_slice_bank_arbiter.sv  Write grants per bank after the read
// ----------------------------------------------------------------------
module age_slice_bank_arbiter
  import age_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // write requests from the queue heads
  input  logic [SOURCES-1:0]       want,
  input  logic [SOURCES*2-1:0]     want_bank,

  // drain read of this cycle
  input  logic                     read_valid,
  input  logic [1:0]               read_bank,

  output logic [BANKS*SOURCES-1:0] bank_grant,
  output logic [SOURCES-1:0]       granted
);

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic                busy;
    logic [SOURCES-1:0]  request;

    // the drain read keeps its bank
    assign busy = read_valid && read_bank == 2'(b);

    for (genvar s = 0; s < SOURCES; s++) begin : gen_request
      assign request[s] = want[s] && want_bank[2*s +: 2] == 2'(b) && !busy;
    end

    age_slice_arbiter #(
      .WIDTH (SOURCES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (bank_grant[SOURCES*b +: SOURCES])
    );
  end

  // each head asks for one bank only
  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted = granted | bank_grant[SOURCES*b +: SOURCES];
    end
  end

endmodule
