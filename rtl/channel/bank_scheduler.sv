// Line bank scheduler

module bank_scheduler (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_enable,

  // queue head
  input  logic         head_valid,
  input  logic [9:0]   head_word,
  input  logic [1:0]   head_slot,
  input  logic         head_parity,
  input  logic [127:0] head_data,
  input  logic [15:0]  head_mask,
  input  logic         head_complete,
  input  logic         head_pending0,
  input  logic         head_pending1,
  output logic         grant_word0,
  output logic         grant_word1,

  // raster reader
  input  logic         reader_valid,
  input  logic [1:0]   reader_bank,
  input  logic [8:0]   reader_address,
  input  logic         reader_write,
  input  logic [63:0]  reader_data,
  input  logic         reader_urgent,
  output logic         reader_grant,

  // coverage sets
  input  logic         set_ready,
  output logic         set_push,
  output logic [9:0]   set_word,
  output logic [1:0]   set_slot,
  output logic         set_parity,

  // line banks
  output logic [3:0]   bank_enable,
  output logic [3:0]   bank_write,
  output logic [35:0]  bank_address,
  output logic [255:0] bank_data,
  output logic [31:0]  bank_byte_mask,
  input  logic [255:0] bank_read_data,
  output logic [255:0] read_data
);

  // Pick one access per bank
  logic [1:0] head_bank0;
  logic [1:0] head_bank1;
  logic       head_active;
  logic       reader_contested;

  assign head_bank0 = head_word[1:0];
  assign head_bank1 = head_word[1:0] + 2'd1;
  assign head_active = head_valid & set_ready;
  assign reader_contested = head_active & ((head_pending0 & (head_bank0 == reader_bank)) | (head_pending1 & (head_bank1 == reader_bank)));
  assign reader_grant = reader_valid & (reader_urgent | !reader_contested);
  assign grant_word0 = head_active & head_pending0 & !(reader_grant & (reader_bank == head_bank0));
  assign grant_word1 = head_active & head_pending1 & !(reader_grant & (reader_bank == head_bank1));

  // Set the coverage bit with the data write
  assign set_push = grant_word0 & head_complete;
  assign set_word = head_word;
  assign set_slot = head_slot;
  assign set_parity = head_parity;

  // Place word w of slot s at address 150 s + w div 4
  logic [8:0] slot_base;
  logic [8:0] address0;
  logic [8:0] address1;

  assign slot_base = (head_slot == 2'd2) ? 9'(2 * depkt_pkg::SLOT_STRIDE) : ((head_slot == 2'd1) ? 9'(depkt_pkg::SLOT_STRIDE) : 9'd0);
  assign address0 = slot_base + {1'b0, head_word[9:2]};
  assign address1 = slot_base + {1'b0, head_word[9:2]} + {8'd0, head_word[1:0] == 2'd3};

  // Register each bank port
  logic [3:0] read_issue;
  logic [3:0] read_capture;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        reader_here;
    logic        word0_here;
    logic        word1_here;
    logic        access;
    logic        port_clock;
    logic        capture_clock;

    assign reader_here = reader_grant & (reader_bank == 2'(bank));
    assign word0_here = grant_word0 & (head_bank0 == 2'(bank));
    assign word1_here = grant_word1 & (head_bank1 == 2'(bank));
    assign access = reader_here | word0_here | word1_here;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        read_issue[bank] <= 1'b0;
        read_capture[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= access;
        read_issue[bank] <= reader_here & !reader_write;
        read_capture[bank] <= read_issue[bank];
      end
    end

    clock_gate u_port_gate (
      .clk         (clk_core),
      .enable      (access),
      .test_enable (test_enable),
      .gated_clk   (port_clock)
    );

    logic        port_write;
    logic [8:0]  port_address;
    logic [63:0] port_data;
    logic [7:0]  port_byte_mask;

    always_ff @(posedge port_clock) begin
      if (reader_here) begin
        port_write <= reader_write;
        port_address <= reader_address;
        port_data <= reader_data;
        port_byte_mask <= 8'hFF;
      end else if (word0_here) begin
        port_write <= 1'b1;
        port_address <= address0;
        port_data <= head_data[63:0];
        port_byte_mask <= head_mask[7:0];
      end else begin
        port_write <= 1'b1;
        port_address <= address1;
        port_data <= head_data[127:64];
        port_byte_mask <= head_mask[15:8];
      end
    end

    assign bank_write[bank] = port_write;
    assign bank_address[9*bank +: 9] = port_address;
    assign bank_data[64*bank +: 64] = port_data;
    assign bank_byte_mask[8*bank +: 8] = port_byte_mask;

    // Capture the macro output with no logic in between
    clock_gate u_capture_gate (
      .clk         (clk_core),
      .enable      (read_capture[bank]),
      .test_enable (test_enable),
      .gated_clk   (capture_clock)
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clock) begin
      captured <= bank_read_data[64*bank +: 64];
    end

    assign read_data[64*bank +: 64] = captured;
  end

  // Check that a bank never takes two accesses
  assert property (@(posedge clk_core)
    !(reader_grant & grant_word0 & (reader_bank == head_bank0)));

  assert property (@(posedge clk_core)
    !(reader_grant & grant_word1 & (reader_bank == head_bank1)));

endmodule
