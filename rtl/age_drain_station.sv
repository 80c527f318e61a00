// ----------------------------------------------------------------------
// age_drain_station.sv  Drain skid buffer beside the drain pins
// ----------------------------------------------------------------------
module age_drain_station
  import age_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // from the slice
  input  logic                 slice_valid,
  input  logic [2:0]           slice_src,
  input  logic [LINE_BITS-1:0] slice_line,
  input  logic [DATA_BITS-1:0] slice_data,
  input  logic                 slice_chunk_end,
  output logic                 slice_ready,

  // drain port
  output logic                 drain_valid,
  output logic [2:0]           drain_src,
  output logic [LINE_BITS-1:0] drain_line,
  output logic [DATA_BITS-1:0] drain_data,
  input  logic                 drain_ready,

  // completed chunk end, to the chunk tracker
  output logic                 chunk_valid,
  output logic [2:0]           chunk_src,

  output logic                 empty
);

  // ====================================================================
  // Entries
  // ====================================================================

  logic drain_chunk_end;

  // Every drain output comes straight from the relay's head register.
  // drain_ready reaches the head register's hold select, the handshake
  // registers and the chunk report, and no clock gate enable.
  age_drain_relay #(
    .READY_FROM_PORT (1'b1)
  ) u_entries (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (slice_valid),
    .in_src        (slice_src),
    .in_line       (slice_line),
    .in_data       (slice_data),
    .in_chunk_end  (slice_chunk_end),
    .in_ready      (slice_ready),
    .out_valid     (drain_valid),
    .out_src       (drain_src),
    .out_line      (drain_line),
    .out_data      (drain_data),
    .out_chunk_end (drain_chunk_end),
    .out_ready     (drain_ready),
    .empty         (empty)
  );

  // ====================================================================
  // Chunk end report
  // ====================================================================

  logic       chunk_valid_q;
  logic [2:0] chunk_src_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid_q <= 1'b0;
    end else begin
      chunk_valid_q <= drain_valid & drain_ready & drain_chunk_end;
    end
  end

  always_ff @(posedge clk) begin
    chunk_src_q <= drain_src;
  end

  assign chunk_valid = chunk_valid_q;
  assign chunk_src   = chunk_src_q;

endmodule
