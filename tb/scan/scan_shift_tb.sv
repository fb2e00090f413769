// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 11;
`else
  localparam int CHAINS = 2;
`endif
  localparam real SHIFT_PERIOD = 40.0;
  localparam int WALK_BITS = 32;
  localparam int EXTRA_BITS = 64;

  logic              clk_core = 1'b0;
  logic              clk_video = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Hold shift mode with both resets inactive and every other input low
`ifdef TOP_LEVEL
  depkt dut (
    .clk_core      (clk_core),
    .clk_video     (clk_video),
    .rst_core_n    (1'b1),
    .rst_video_n   (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (64'd0),
    .s_axis_tkeep  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  (2'd0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .vid0_data     (),
    .vid0_clk      (),
    .vid1_data     (),
    .vid1_clk      (),
    .vid2_data     (),
    .vid2_clk      (),
    .vid3_data     (),
    .vid3_clk      ()
  );
`else
  depkt_channel dut (
    .clk_core          (clk_core),
    .clk_video         (clk_video),
    .rst_core_n        (1'b1),
    .rst_video_n       (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .disp_valid        (1'b0),
    .disp_data         (64'd0),
    .disp_keep         (8'd0),
    .disp_start        (1'b0),
    .disp_lane         (3'd0),
    .disp_row          (10'd0),
    .disp_field        (1'b0),
    .disp_offset       (11'd0),
    .credit_return     (),
    .cfg_enable        (1'b0),
    .cfg_format        (1'b0),
    .cfg_lead          (16'd0),
    .cfg_unlock_limit  (8'd0),
    .cfg_clear         (1'b0),
    .stat_ready        (),
    .stat_locked       (),
    .stat_underrun     (),
    .stat_window_drops (),
    .stat_concealed    (),
    .pix_data          ()
  );
`endif

  int unsigned length [CHAINS];
  int unsigned pattern_bits [CHAINS];
  bit          checked [CHAINS];
  int unsigned mismatches [CHAINS];

  // Return one bit of a chain's pattern: a walking one, a walking zero, then
  // bits of a hash of the chain and the index, so that no storage is needed
  function automatic bit pattern(int chain, int index);
    int unsigned hash;
    if (index < WALK_BITS) begin
      return index == 0;
    end
    if (index < 2 * WALK_BITS) begin
      return index != WALK_BITS;
    end
    hash = 32'h2110_0020 ^ (index * 32'h9E37_79B9) ^ (chain * 32'h85EB_CA6B);
    hash ^= hash >> 16;
    hash *= 32'h7FEB_352D;
    hash ^= hash >> 15;
    hash *= 32'h846C_A68B;
    hash ^= hash >> 16;
    return hash[0];
  endfunction

  initial begin
    int unsigned cycles;
    int unsigned failed;
    string       name;

    // Read the expected length of each chain
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      checked[chain] = $value$plusargs(name, length[chain]);
      if (checked[chain] && length[chain] == 0) begin
        $display("scan_shift: FAIL chain %0d has a length of 0", chain);
        $finish;
      end
    end
    if (!(1'b1 inside {checked})) begin
      $display("scan_shift: FAIL no chain length given");
      $finish;
    end

    // Make the random part of each pattern longer than its chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!checked[chain]) begin
        continue;
      end
      pattern_bits[chain] = 2 * WALK_BITS + length[chain] + EXTRA_BITS;
      if (pattern_bits[chain] + length[chain] > cycles) begin
        cycles = pattern_bits[chain] + length[chain];
      end
      $display("scan_shift: chain %0d, %0d flip-flops, %0d pattern bits", chain, length[chain],
        pattern_bits[chain]);
    end

    // Shift at 25 MHz with clk_video held low. Bit n enters before rising
    // edge n, and after edge n + length - 1 it must stand at scan_out.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = checked[chain] && cycle < pattern_bits[chain] ? pattern(chain, cycle) : 1'b0;
      end
      #(SHIFT_PERIOD / 2) clk_core = 1'b1;
      #(SHIFT_PERIOD / 2) clk_core = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - int'(length[chain]) + 1;
        if (!checked[chain] || bit_index < 0 || bit_index >= int'(pattern_bits[chain])) begin
          continue;
        end
        if (scan_out[chain] !== pattern(chain, bit_index)) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5) begin
            $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected pattern bit %0d = %b",
              chain, cycle, scan_out[chain], bit_index, pattern(chain, bit_index));
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d of %0d shift cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!checked[chain]) begin
        continue;
      end
      if (mismatches[chain] == 0) begin
        $display("scan_shift: chain %0d PASS, %0d bits seen at scan_out after %0d shifts", chain,
          pattern_bits[chain], length[chain]);
      end else begin
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong", chain, mismatches[chain],
          pattern_bits[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL %0d chains", failed);
    end
    $finish;
  end

endmodule
