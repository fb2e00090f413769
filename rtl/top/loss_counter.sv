// Per-channel sequence and datagram counters

module loss_counter (
  input  logic        clk,
  input  logic        clk_read,
  input  logic        rst_n,

  input  logic [3:0]  seq_hit,
  input  logic [31:0] seq_number,

  input  logic [3:0]  end_hit,
  input  logic        end_malformed,

  input  logic [3:0]  clear,

  input  logic [4:0]  read_select,
  output logic [31:0] read_data,

  output logic        busy
);

  localparam logic [31:0] COUNT_MAX = '1;

  function automatic logic [31:0] saturating_increment(input logic [31:0] count);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'd1;
    saturating_increment = sum[32] ? COUNT_MAX : sum[31:0];
  endfunction

  logic [31:0] received_count [4];
  logic [31:0] lost_count [4];
  logic [31:0] reorder_count [4];
  logic [31:0] malformed_count [4];
  logic [31:0] expected [4];
  logic [31:0] restart [4];
  logic [3:0]  restart_armed;
  logic [3:0]  started;

  logic [31:0] expected_selected;
  logic [31:0] lost_selected;
  logic [31:0] reorder_selected;
  logic [31:0] restart_selected;
  logic        restart_armed_selected;

  logic [3:0]  compare_hit;
  logic [31:0] compare_distance;
  logic [31:0] compare_next;
  logic [31:0] lost_base;
  logic [31:0] reorder_base;
  logic        compare_restart;

  logic        compare_first;
  logic        compare_near;
  logic        compare_behind;
  logic        compare_jump;
  logic        take_number;
  logic        step_lost;
  logic        step_reorder;
  logic [32:0] lost_sum;
  logic [31:0] lost_next;
  logic [31:0] reorder_next;
  logic [31:0] read_value;

  // Select the channel's state for the compare
  always_comb begin
    expected_selected = '0;
    lost_selected = '0;
    reorder_selected = '0;
    restart_selected = '0;
    restart_armed_selected = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      if (seq_hit[channel]) begin
        expected_selected = expected_selected | expected[channel];
        lost_selected = lost_selected | lost_count[channel];
        reorder_selected = reorder_selected | reorder_count[channel];
        restart_selected = restart_selected | restart[channel];
        restart_armed_selected = restart_armed_selected | restart_armed[channel];
      end
    end
  end

  // Take the operands for the compare stage here. Sequence events are at
  // least two cycles apart, so each operand already holds the previous update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_hit      <= '0;
      compare_distance <= '0;
      compare_next     <= '0;
      lost_base        <= '0;
      reorder_base     <= '0;
      compare_restart  <= 1'b0;
    end else begin
      compare_hit <= seq_hit;
      if (seq_hit != 4'd0) begin
        compare_distance <= seq_number - expected_selected;
        compare_next     <= seq_number + 32'd1;
        lost_base        <= lost_selected;
        reorder_base     <= reorder_selected;
        compare_restart  <= restart_armed_selected & (seq_number == restart_selected);
      end
    end
  end

  // Classify against the state after any clear
  // A jump of more than 2^16 either way counts nowhere. It arms a restart at
  // the number after it, and a next datagram with that number restarts the
  // sequence from there.
  assign compare_first = (~started & compare_hit) != 4'd0;
  assign compare_near = (compare_distance[31:16] == 16'h0000);
  assign compare_behind = (compare_distance[31:16] == 16'hFFFF);
  assign compare_jump = ~compare_first & ~compare_near & ~compare_behind;
  assign take_number = compare_first | compare_near | (compare_jump & compare_restart);
  assign step_lost = ~compare_first & compare_near & (compare_distance != 32'd0);
  assign step_reorder = ~compare_first & compare_behind;

  assign lost_sum = {1'b0, lost_base} + {1'b0, compare_distance};
  assign lost_next = lost_sum[32] ? COUNT_MAX : lost_sum[31:0];
  assign reorder_next = saturating_increment(reorder_base);

  // Update the channel state, letting a clear win over an update in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      for (int channel = 0; channel < 4; channel++) begin
        received_count[channel]  <= '0;
        lost_count[channel]      <= '0;
        reorder_count[channel]   <= '0;
        malformed_count[channel] <= '0;
        expected[channel]        <= '0;
        restart[channel]         <= '0;
      end
      restart_armed <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (clear[channel]) begin
          started[channel]         <= 1'b0;
          received_count[channel]  <= '0;
          lost_count[channel]      <= '0;
          reorder_count[channel]   <= '0;
          malformed_count[channel] <= '0;
          expected[channel]        <= '0;
          restart_armed[channel]   <= 1'b0;
        end else begin
          if (compare_hit[channel]) begin
            if (take_number) begin
              started[channel]  <= 1'b1;
              expected[channel] <= compare_next;
            end
            restart_armed[channel] <= compare_jump & ~compare_restart;
            if (compare_jump) begin
              restart[channel] <= compare_next;
            end
            if (step_lost) begin
              lost_count[channel] <= lost_next;
            end
            if (step_reorder) begin
              reorder_count[channel] <= reorder_next;
            end
          end
          if (end_hit[channel]) begin
            received_count[channel] <= saturating_increment(received_count[channel]);
            if (end_malformed) begin
              malformed_count[channel] <= saturating_increment(malformed_count[channel]);
            end
          end
        end
      end
    end
  end

  // Register the read data on the register block's clock
  always_comb begin
    case (read_select[2:0])
      3'd0:    read_value = received_count[read_select[4:3]];
      3'd1:    read_value = lost_count[read_select[4:3]];
      3'd2:    read_value = reorder_count[read_select[4:3]];
      3'd3:    read_value = malformed_count[read_select[4:3]];
      default: read_value = expected[read_select[4:3]];
    endcase
  end

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

  assign busy = (compare_hit != 4'd0) | (clear != 4'd0);

  // Check the event spacing that the compare stage relies on
  always_ff @(posedge clk) begin
    sequence_spacing: assert (!(seq_hit != 4'd0 && compare_hit != 4'd0));
    sequence_one_hot: assert ((seq_hit & (seq_hit - 4'd1)) == 4'd0);
  end

endmodule
