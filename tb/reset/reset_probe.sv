// Unknown-state probe of one channel
`timescale 1ns/1ps

module reset_probe #(
  parameter int CHANNEL = 0
) (
  input  logic         clk_core,
  input  logic         active,

  // conceal decision and bank pick
  input  logic         concealed,
  input  logic         reader_valid,
  input  logic         reader_grant,
  input  logic         grant_word0,
  input  logic         grant_word1,
  input  logic         set_push,
  input  logic         locked,
  input  logic [1:0]   credit_return,

  // line bank pins
  input  logic [3:0]   bank_enable,
  input  logic [3:0]   bank_write,
  input  logic [35:0]  bank_address,
  input  logic [31:0]  bank_byte_mask,

  // coverage SRAM pins
  input  logic         coverage_enable,
  input  logic         coverage_write,
  input  logic [5:0]   coverage_address,
  input  logic [63:0]  coverage_mask,

  output int           unknown_count
);

  localparam int REPORT_LIMIT = 5;

  initial unknown_count = 0;

  task automatic report(input string name, input logic [63:0] value);
    if (unknown_count < REPORT_LIMIT) begin
      $display("X-CHECK FAIL %0.1f ns channel %0d %s = %h", $realtime, CHANNEL, name, value);
    end
    unknown_count++;
  endtask

  // Sample mid-cycle, clear of the clock edge
  always @(negedge clk_core) begin
    if (active) begin
      if ($isunknown(concealed)) report("concealed", 64'(concealed));
      if ($isunknown(reader_valid)) report("reader_valid", 64'(reader_valid));
      if ($isunknown(reader_grant)) report("reader_grant", 64'(reader_grant));
      if ($isunknown(grant_word0)) report("grant_word0", 64'(grant_word0));
      if ($isunknown(grant_word1)) report("grant_word1", 64'(grant_word1));
      if ($isunknown(set_push)) report("set_push", 64'(set_push));
      if ($isunknown(locked)) report("locked", 64'(locked));
      if ($isunknown(credit_return)) report("credit_return", 64'(credit_return));

      // The kit model takes an unknown enable as no access, so check the pins here
      for (int bank = 0; bank < 4; bank++) begin
        if ($isunknown(bank_enable[bank])) begin
          report($sformatf("bank%0d A_MEN", bank), 64'(bank_enable[bank]));
        end else if (bank_enable[bank]) begin
          if ($isunknown(bank_write[bank])) report($sformatf("bank%0d A_WEN", bank), 64'(bank_write[bank]));
          if ($isunknown(bank_address[9*bank +: 9])) report($sformatf("bank%0d A_ADDR", bank), 64'(bank_address[9*bank +: 9]));
          if (bank_write[bank] === 1'b1 && $isunknown(bank_byte_mask[8*bank +: 8])) begin
            report($sformatf("bank%0d A_BM", bank), 64'(bank_byte_mask[8*bank +: 8]));
          end
        end
      end

      if ($isunknown(coverage_enable)) begin
        report("coverage A_MEN", 64'(coverage_enable));
      end else if (coverage_enable) begin
        if ($isunknown(coverage_write)) report("coverage A_WEN", 64'(coverage_write));
        if ($isunknown(coverage_address)) report("coverage A_ADDR", 64'(coverage_address));
        if (coverage_write === 1'b1 && $isunknown(coverage_mask)) report("coverage A_BM", coverage_mask);
      end
    end
  end

endmodule
