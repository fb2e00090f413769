// Payload dispatch and write-queue credits

module payload_dispatch #(
  parameter int WQ_DEPTH = depkt_pkg::WQ_DEPTH
) (
  input  logic        clk,
  input  logic        clk_credit,
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic        beat_start,
  input  logic [2:0]  beat_lane,
  input  logic [9:0]  beat_row,
  input  logic        beat_field,
  input  logic [10:0] beat_offset,
  input  logic [1:0]  beat_tag,
  input  logic        beat_double,

  output logic [3:0]  disp_valid,
  output logic [63:0] west_data,
  output logic [7:0]  west_keep,
  output logic        west_start,
  output logic [2:0]  west_lane,
  output logic [9:0]  west_row,
  output logic        west_field,
  output logic [10:0] west_offset,
  output logic [63:0] east_data,
  output logic [7:0]  east_keep,
  output logic        east_start,
  output logic [2:0]  east_lane,
  output logic [9:0]  east_row,
  output logic        east_field,
  output logic [10:0] east_offset,

  input  logic [3:0][1:0] credit_return,
  input  logic [3:0]  stat_ready,
  input  logic        skid_room,

  output logic        s_axis_tready,
  output logic        busy,
  output logic        credits_pending
);

  localparam int COUNT_WIDTH = $clog2(WQ_DEPTH + 1);
  localparam int SUM_WIDTH = COUNT_WIDTH + 1;

  logic [COUNT_WIDTH-1:0] credits [4];
  logic [3:0]             credit_one;
  logic [3:0]             credit_two;
  logic [3:0]             credit_spent;
  logic [3:0][1:0]        credit_returned;
  logic [3:0]             partition_ready;

  logic                   credits_ok;
  logic                   send;
  logic [3:0]             allow_one;
  logic [3:0]             allow_two;
  logic [3:0]             credit_starved;
  logic [3:0]             credit_overflow;

  logic [3:0]             sent_valid;
  logic [63:0]            sent_data;
  logic [7:0]             sent_keep;
  logic                   sent_start;
  logic [2:0]             sent_lane;
  logic [9:0]             sent_row;
  logic                   sent_field;
  logic [10:0]            sent_offset;

  logic [1:0]             west_valid;
  logic [1:0]             east_valid;

  // Send a beat only with a credit for each entry it makes. Count the credits
  // returned in this cycle too, which takes one cycle off the credit loop.
  for (genvar channel = 0; channel < 4; channel++) begin : gen_check
    assign allow_one[channel] = credit_one[channel] | (credit_returned[channel] != 2'd0);
    assign allow_two[channel] = credit_two[channel] | (credit_one[channel] & (credit_returned[channel] != 2'd0))
                              | credit_returned[channel][1];
  end

  assign credits_ok = beat_double ? allow_two[beat_tag] : allow_one[beat_tag];

  // A channel is starved when it has no credit left and none comes back
  assign credit_starved = ~allow_one;

  assign beat_ready = credits_ok;
  assign send = beat_valid & credits_ok;

  // Dispatch register at the ingress cluster
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid  <= '0;
      sent_data   <= '0;
      sent_keep   <= '0;
      sent_start  <= 1'b0;
      sent_lane   <= '0;
      sent_row    <= '0;
      sent_field  <= 1'b0;
      sent_offset <= '0;
    end else begin
      sent_valid <= send ? (4'd1 << beat_tag) : 4'd0;
      if (send) begin
        sent_data   <= beat_data;
        sent_keep   <= beat_keep;
        sent_start  <= beat_start;
        sent_lane   <= beat_lane;
        sent_row    <= beat_row;
        sent_field  <= beat_field;
        sent_offset <= beat_offset;
      end
    end
  end

  // Repeaters over each half
  dispatch_repeater u_repeater_west (
    .clk             (clk),
    .clk_credit      (clk_credit),
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .beat_valid      (sent_valid[1:0]),
    .beat_data       (sent_data),
    .beat_keep       (sent_keep),
    .beat_start      (sent_start),
    .beat_lane       (sent_lane),
    .beat_row        (sent_row),
    .beat_field      (sent_field),
    .beat_offset     (sent_offset),
    .disp_valid      (west_valid),
    .disp_data       (west_data),
    .disp_keep       (west_keep),
    .disp_start      (west_start),
    .disp_lane       (west_lane),
    .disp_row        (west_row),
    .disp_field      (west_field),
    .disp_offset     (west_offset),
    .credit_return   (credit_return[1:0]),
    .credit_returned (credit_returned[1:0]),
    .stat_ready      (stat_ready[1:0]),
    .partition_ready (partition_ready[1:0])
  );

  dispatch_repeater u_repeater_east (
    .clk             (clk),
    .clk_credit      (clk_credit),
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .beat_valid      (sent_valid[3:2]),
    .beat_data       (sent_data),
    .beat_keep       (sent_keep),
    .beat_start      (sent_start),
    .beat_lane       (sent_lane),
    .beat_row        (sent_row),
    .beat_field      (sent_field),
    .beat_offset     (sent_offset),
    .disp_valid      (east_valid),
    .disp_data       (east_data),
    .disp_keep       (east_keep),
    .disp_start      (east_start),
    .disp_lane       (east_lane),
    .disp_row        (east_row),
    .disp_field      (east_field),
    .disp_offset     (east_offset),
    .credit_return   (credit_return[3:2]),
    .credit_returned (credit_returned[3:2]),
    .stat_ready      (stat_ready[3:2]),
    .partition_ready (partition_ready[3:2])
  );

  assign disp_valid = {east_valid, west_valid};

  // Count credits, saturating at the queue depth. The compares are registered
  // so that a stall reaches the skid buffer early in the cycle.
  for (genvar channel = 0; channel < 4; channel++) begin : gen_credit
    logic [SUM_WIDTH-1:0]   taken;
    logic [SUM_WIDTH-1:0]   total;
    logic [COUNT_WIDTH-1:0] credits_next;

    assign taken = (send && beat_tag == 2'(channel)) ? (beat_double ? SUM_WIDTH'(2) : SUM_WIDTH'(1)) : '0;
    assign total = SUM_WIDTH'(credits[channel]) + SUM_WIDTH'(credit_returned[channel]) - taken;
    assign credit_overflow[channel] = total > SUM_WIDTH'(WQ_DEPTH);
    assign credits_next = credit_overflow[channel] ? COUNT_WIDTH'(WQ_DEPTH) : total[COUNT_WIDTH-1:0];

    always_ff @(posedge clk_credit or negedge rst_n) begin
      if (!rst_n) begin
        credits[channel]      <= COUNT_WIDTH'(WQ_DEPTH);
        credit_one[channel]   <= 1'b1;
        credit_two[channel]   <= 1'b1;
        credit_spent[channel] <= 1'b0;
      end else begin
        credits[channel]      <= credits_next;
        credit_one[channel]   <= credits_next != '0;
        credit_two[channel]   <= credits_next >= COUNT_WIDTH'(2);
        credit_spent[channel] <= credits_next != COUNT_WIDTH'(WQ_DEPTH);
      end
    end
  end

  // Keep the credit gate open while any credit is out. A partition returns
  // credits only for entries it holds, so no return arrives with all credits in.
  assign credits_pending = credit_spent != 4'd0;

  // Raise ready once the partitions are cleared, with room in the skid buffer
  // and no channel starved
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (partition_ready == 4'hF) & skid_room & (credit_starved == 4'd0);
    end
  end

  assign busy = (sent_valid != 4'd0) | (west_valid != 2'd0) | (east_valid != 2'd0);

  // Check credits and the ready bound
  logic starved_last;

  always_ff @(posedge clk_core) begin
    credit_limit: assert (credit_overflow == 4'd0);
    credit_return_expected: assert (credit_return == '0 || credits_pending);
    ready_bound: assert (!(s_axis_tready && starved_last));
    starved_last <= credit_starved != 4'd0;
  end

endmodule
