// ----------------------------------------------------------------------
// scan_shift_tb.sv   Shift bench for every scan chain of a netlist
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // chain lengths and flop probes of the level
  `include "scan_map.svh"

  localparam int PASSES = BITS + 3;
  localparam int STEPS  = PASSES * SHIFT;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #5 clk = ~clk;

  // ==================================================================
  // Shift stream
  // ==================================================================

  // Pass 0 loads zeros, pass 1 ones, passes 2 to BITS + 1 load bit b of
  // position + 1 into each flop, and the last pass unloads the chains.
  function automatic logic base_bit(int step);
    int pass     = step / SHIFT;
    int position = SHIFT - 1 - step % SHIFT;
    if (pass == 1) return 1'b1;
    if (pass < 2 || pass > BITS + 1) return 1'b0;
    return 1'((position + 1) >> (pass - 2));
  endfunction

  // Each chain sees its own scramble, so that two crossed chains cannot
  // pass. It depends on the position only and cancels in the decode.
  function automatic logic scramble(int chain, int step);
    int unsigned mixed;
    mixed = (32'(SHIFT - 1 - step % SHIFT) + 1) * 32'd1103515245 + (32'(chain) + 1) * 32'd2654435761;
    mixed = mixed ^ (mixed >> 13);
    return mixed[7];
  endfunction

  function automatic logic stream_bit(int chain, int step);
    return base_bit(step) ^ scramble(chain, step);
  endfunction

  // ==================================================================
  // Shift and check at the pins
  // ==================================================================

  int   measured    [CHAINS];
  logic polarity    [CHAINS];
  int   pin_errors  [CHAINS];
  int   first_error [CHAINS];
  logic [BITS+1:0] seen [FLOPS];

  `include "scan_probe.svh"

  task automatic check_pins(int edges);
    logic value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = scan_out[chain];
      if (measured[chain] == 0) begin
        if (value !== 1'bx && value !== 1'bz) begin
          measured[chain] = edges;
          if (edges >= LENGTH[chain]) begin
            polarity[chain] = value ^ stream_bit(chain, edges - LENGTH[chain]);
          end
        end
      end else if (edges >= LENGTH[chain] && measured[chain] == LENGTH[chain]) begin
        if (value !== (stream_bit(chain, edges - LENGTH[chain]) ^ polarity[chain])) begin
          if (pin_errors[chain] == 0) begin
            first_error[chain] = edges;
          end
          pin_errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    int failed;
    int misplaced;
    int unknown;
    int stuck;
    int flop;
    int code;
    logic reference;

    foreach (measured[chain]) begin
      measured[chain]   = 0;
      polarity[chain]   = 1'b0;
      pin_errors[chain] = 0;
    end

    scan_in = '0;
    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, step);
      end
      @(posedge clk);
      @(negedge clk);
      check_pins(step + 1);
      if ((step + 1) % SHIFT == 0 && (step + 1) / SHIFT <= BITS + 2) begin
        sample_flops((step + 1) / SHIFT - 1);
      end
    end

    // ================================================================
    // Decode each flop's position
    // ================================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      misplaced = 0;
      unknown   = 0;
      stuck     = 0;
      for (int position = 0; FIRST[chain] >= 0 && position < LENGTH[chain]; position++) begin
        flop      = FIRST[chain] + position;
        reference = seen[flop][0];
        if ($isunknown(seen[flop])) begin
          unknown++;
          if (unknown <= 3) $display("FLOP %0d %0d %0d unknown", chain, position, flop);
          continue;
        end
        if (seen[flop][1] !== ~reference) begin
          stuck++;
          if (stuck <= 3) $display("FLOP %0d %0d %0d stuck", chain, position, flop);
          continue;
        end
        code = 0;
        for (int bit_index = 0; bit_index < BITS; bit_index++) begin
          code |= int'(seen[flop][bit_index + 2] ^ reference) << bit_index;
        end
        if (code != position + 1) begin
          misplaced++;
          if (misplaced <= 3) $display("FLOP %0d %0d %0d at %0d", chain, position, flop, code - 1);
        end
      end

      if (measured[chain] != LENGTH[chain] || pin_errors[chain] != 0 || misplaced + unknown + stuck != 0) begin
        failed++;
      end
      $display("CHAIN %0d length %0d list %0d inversion %0d pin_errors %0d first_error %0d misplaced %0d unknown %0d stuck %0d",
               chain, measured[chain], LENGTH[chain], polarity[chain], pin_errors[chain],
               pin_errors[chain] ? first_error[chain] : 0, misplaced, unknown, stuck);
    end

    $display("SCAN DONE chains %0d failed %0d", CHAINS, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
