// ----------------------------------------------------------------------
// age_slice_bank_port.sv  SRAM port select for one bank
// ----------------------------------------------------------------------
module age_slice_bank_port
  import age_pkg::*;
(
  // one-hot write grant and the queue heads
  input  logic [SOURCES-1:0]           grant,
  input  logic [SOURCES*8-1:0]         head_row,
  input  logic [SOURCES*DATA_BITS-1:0] head_data,

  // drain read
  input  logic                         read_hit,
  input  logic [7:0]                   read_row,

  // SRAM pins
  output logic                         chip_enable,
  output logic                         write_enable,
  output logic [7:0]                   address,
  output logic [DATA_BITS-1:0]         write_data
);

  logic [7:0] write_row;

  // one-hot write select
  always_comb begin
    write_row  = '0;
    write_data = '0;
    for (int s = 0; s < SOURCES; s++) begin
      write_row  = write_row | ({8{grant[s]}} & head_row[8*s +: 8]);
      write_data = write_data | ({DATA_BITS{grant[s]}} & head_data[DATA_BITS*s +: DATA_BITS]);
    end
  end

  assign write_enable = |grant;
  assign chip_enable  = read_hit || write_enable;
  assign address      = read_hit ? read_row : write_row;

endmodule
