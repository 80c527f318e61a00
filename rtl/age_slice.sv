// ----------------------------------------------------------------------
// age_slice.sv       Landing slice: queues, banks, scoreboard, drain
// ----------------------------------------------------------------------
module age_slice
  import age_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // broadcast from the spine
  input  logic [6:0]   bc_valid,
  input  logic [69:0]  bc_line,
  input  logic [895:0] bc_data,

  // configuration, quasi-static
  input  logic [69:0]  cfg_base,
  input  logic [48:0]  cfg_mask,
  input  logic [6:0]   cfg_chunk_mask,
  input  logic         cfg_load,

  // credits and events
  output logic [6:0]   credit_return,
  output logic [6:0]   err_duplicate,
  output logic         idle,

  // drain
  output logic         drain_valid,
  output logic [2:0]   drain_src,
  output logic [9:0]   drain_line,
  output logic [127:0] drain_data,
  output logic         drain_chunk_end,
  input  logic         drain_ready,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------
  // The spine's reset arrives with the port budget of 550 ps and fans out
  // to every register of the slice, so it is registered here first.
  logic         reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ------------------------------------------------------------------
  // Configuration copy
  // ------------------------------------------------------------------
  // The configuration is quasi-static, so a plain register copy cuts
  // the spine from every path that uses it. The load pulse is delayed
  // with it, so that the pointers restart on the new regions.
  logic         load;
  logic [69:0]  region_base;
  logic [48:0]  region_mask;
  logic [6:0]   chunk_mask;

  always_ff @(posedge clk) begin
    region_base <= cfg_base;
    region_mask <= cfg_mask;
    chunk_mask  <= cfg_chunk_mask;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load <= 1'b0;
    end else begin
      load <= cfg_load;
    end
  end

  // ------------------------------------------------------------------
  // Source queues
  // ------------------------------------------------------------------
  logic [6:0]   want;
  logic [6:0]   duplicate;
  logic [6:0]   granted;
  logic [48:0]  head_slot;
  logic [13:0]  head_bank;
  logic [55:0]  head_row;
  logic [895:0] head_data;
  logic [48:0]  lane_slot;
  logic [6:0]   lane_marked;
  logic [6:0]   queue_empty;
  logic [6:0]   advance;
  logic [69:0]  drain_next_line;
  logic [48:0]  drain_next_slot;

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    age_slice_queue #(
      .SOURCE (s)
    ) u_queue (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .bc_valid       (bc_valid[s]),
      .bc_line        (bc_line[10*s +: 10]),
      .bc_data        (bc_data[128*s +: 128]),
      .base           (region_base[10*s +: 10]),
      .mask           (region_mask[7*s +: 7]),
      .pointer        (drain_next_line[10*s +: 10]),
      .drain_slot     (drain_next_slot[7*s +: 7]),
      .advance        (advance[s]),
      .lane_slot      (lane_slot[7*s +: 7]),
      .lane_marked    (lane_marked[s]),
      .grant          (granted[s]),
      .head_want      (want[s]),
      .head_duplicate (duplicate[s]),
      .head_slot      (head_slot[7*s +: 7]),
      .head_bank      (head_bank[2*s +: 2]),
      .head_row       (head_row[8*s +: 8]),
      .head_data      (head_data[128*s +: 128]),
      .empty          (queue_empty[s])
    );
  end

  // ------------------------------------------------------------------
  // Pointers and scoreboard
  // ------------------------------------------------------------------
  logic [13:0]  drain_next_bank;
  logic [55:0]  drain_next_row;
  logic [6:0]   drain_marked;
  logic [48:0]  ahead_slot;
  logic [6:0]   ahead_marked;
  logic         any_marked;

  age_slice_pointers u_pointers (
    .clk          (clk),
    .rst_n        (reset_n),
    .cfg_load     (load),
    .base         (region_base),
    .mask         (region_mask),
    .mark         (granted),
    .mark_slot    (head_slot),
    .ahead_slot   (ahead_slot),
    .ahead_marked (ahead_marked),
    .advance      (advance),
    .drain_line   (drain_next_line),
    .drain_slot   (drain_next_slot),
    .drain_bank   (drain_next_bank),
    .drain_row    (drain_next_row),
    .drain_marked (drain_marked)
  );

  age_slice_scoreboard u_scoreboard (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .mark         (granted),
    .mark_slot    (head_slot),
    .clear        (advance),
    .clear_slot   (drain_next_slot),
    .lane_slot    (lane_slot),
    .lane_marked  (lane_marked),
    .ahead_slot   (ahead_slot),
    .ahead_marked (ahead_marked),
    .any_marked   (any_marked)
  );

  // ------------------------------------------------------------------
  // Drain read command
  // ------------------------------------------------------------------
  logic         space;
  logic         issue;
  logic         read_valid;
  logic [2:0]   read_src;
  logic [1:0]   read_bank;
  logic [7:0]   read_row;
  logic [9:0]   read_line;

  age_slice_drain_select u_drain_select (
    .clk          (clk),
    .rst_n        (reset_n),
    .drain_marked (drain_marked),
    .drain_line   (drain_next_line),
    .drain_bank   (drain_next_bank),
    .drain_row    (drain_next_row),
    .space        (space),
    .advance      (advance),
    .issue        (issue),
    .read_valid   (read_valid),
    .read_src     (read_src),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_line    (read_line)
  );

  // ------------------------------------------------------------------
  // Bank arbitration and SRAM ports
  // ------------------------------------------------------------------
  logic [27:0]  bank_grant;
  logic [3:0]   bank_chip_enable;
  logic [3:0]   bank_write_enable;
  logic [31:0]  bank_address;
  logic [511:0] bank_write_data;
  logic [511:0] bank_read_data;

  age_slice_bank_arbiter u_bank_arbiter (
    .clk        (clk),
    .rst_n      (reset_n),
    .want       (want),
    .want_bank  (head_bank),
    .read_valid (read_valid),
    .read_bank  (read_bank),
    .bank_grant (bank_grant),
    .granted    (granted)
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    age_slice_bank_port u_port (
      .grant        (bank_grant[7*b +: 7]),
      .head_row     (head_row),
      .head_data    (head_data),
      .read_hit     (read_valid && read_bank == 2'(b)),
      .read_row     (read_row),
      .chip_enable  (bank_chip_enable[b]),
      .write_enable (bank_write_enable[b]),
      .address      (bank_address[8*b +: 8]),
      .write_data   (bank_write_data[128*b +: 128])
    );
  end

  age_sram u_bank_0 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[7:0]),
    .write_data   (bank_write_data[127:0]),
    .read_data    (bank_read_data[127:0])
  );

  age_sram u_bank_1 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[15:8]),
    .write_data   (bank_write_data[255:128]),
    .read_data    (bank_read_data[255:128])
  );

  age_sram u_bank_2 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[23:16]),
    .write_data   (bank_write_data[383:256]),
    .read_data    (bank_read_data[383:256])
  );

  age_sram u_bank_3 (
    .clk          (clk),
    .chip_enable  (bank_chip_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[31:24]),
    .write_data   (bank_write_data[511:384]),
    .read_data    (bank_read_data[511:384])
  );

  // ------------------------------------------------------------------
  // Drain buffer
  // ------------------------------------------------------------------
  logic drain_empty;

  age_slice_drain_buffer u_drain_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .chunk_mask      (chunk_mask),
    .issue           (issue),
    .read_valid      (read_valid),
    .read_src        (read_src),
    .read_line       (read_line),
    .space           (space),
    .bank_data       (bank_read_data),
    .read_bank       (read_bank),
    .drain_valid     (drain_valid),
    .drain_src       (drain_src),
    .drain_line      (drain_line),
    .drain_data      (drain_data),
    .drain_chunk_end (drain_chunk_end),
    .drain_ready     (drain_ready),
    .empty           (drain_empty)
  );

  // ------------------------------------------------------------------
  // Credits, errors and idle
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      err_duplicate <= '0;
      idle          <= 1'b0;
    end else begin
      credit_return <= granted | duplicate;
      err_duplicate <= duplicate;
      idle          <= !(|bc_valid) && &queue_empty && !any_marked && !read_valid && drain_empty;
    end
  end

  // The checks start after eight edges in reset. A random start state in
  // the reset synchronizers can hold the reset low for a few edges before
  // the real reset arrives, and the state is not yet cleared after those.
  logic [3:0] reset_edges  = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_edges <= '0;
    end else if (!reset_edges[3]) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges[3]) begin
      checks_armed <= 1'b1;
    end
  end

  // a LOAD is taken only while the slice is idle
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed) !(load && !(&queue_empty)));

  // a broadcast valid in any lane clears idle at the next edge
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_armed) |bc_valid |=> !idle);

  // an edge in reset empties the drain read pipeline
  assert property (@(posedge clk) disable iff (!checks_armed) !reset_n |=> !read_valid);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
