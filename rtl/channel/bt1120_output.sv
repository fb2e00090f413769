// BT.1120 timing and output

module bt1120_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,

  // lock and flush from the core domain
  input  logic        lock_event,
  input  logic        flush_request,
  input  logic [15:0] lead,
  input  logic        format_720p,
  output logic        flush_ack,
  output logic        field_toggle,
  output logic        underrun_toggle,

  // pixel group FIFO
  input  logic        fifo_empty,
  input  logic [39:0] fifo_data,
  output logic        fifo_pop,
  output logic        fifo_clear,

  // registered sample, luma in bits 19:10
  output logic [19:0] pix_data
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_PREPARE = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;
  localparam logic [1:0] STATE_FLUSH = 2'd3;

  localparam logic [1:0] KIND_BLANK = 2'd0;
  localparam logic [1:0] KIND_REFERENCE = 2'd1;
  localparam logic [1:0] KIND_ACTIVE = 2'd2;

  // The raster starts this many cycles after the lock event, and the output
  // register lags the counters by two more cycles plus the event cycle.
  localparam int START_DELAY = 64;
  localparam int START_OFFSET = START_DELAY + 3;

  localparam logic [19:0] BLANKING = {depkt_pkg::BLANK_Y, depkt_pkg::BLANK_C};

  // Select the raster constants of the format
  logic        format_q;
  logic [11:0] samples_per_line;
  logic [10:0] lines_per_frame;
  logic [11:0] sav_start;
  logic [11:0] active_start;
  logic [10:0] first_line;
  logic [11:0] field_start_sample;

  assign samples_per_line = format_q ? 12'd1650 : 12'd2200;
  assign lines_per_frame = format_q ? 11'd750 : 11'd1125;
  assign sav_start = format_q ? 12'd366 : 12'd276;
  assign active_start = format_q ? 12'd370 : 12'd280;
  assign first_line = format_q ? 11'd26 : 11'd21;
  assign field_start_sample = samples_per_line + active_start - 12'd1024;

  // Hold the raster and control state
  logic [1:0]  state;
  logic        lock_seen;
  logic [11:0] sample;
  logic [10:0] line;
  logic [15:0] remaining;
  logic [5:0]  lines_back;
  logic [5:0]  delay;
  logic [11:0] start_sample;
  logic [10:0] start_line;
  logic [1:0]  flush_count;
  logic        underrun;

  logic lock_pending;
  logic flush_pending;

  assign lock_pending = (lock_event != lock_seen);
  assign flush_pending = (flush_request != flush_ack);

  // Decode the raster position
  logic       active_line;
  logic       field_bit;
  logic       vertical_bit;
  logic       eav;
  logic       sav;
  logic       active;
  logic [1:0] reference_index;
  logic [9:0] xyz;
  logic [9:0] reference_word;
  logic       field_start_here;
  logic       running;

  assign running = (state == STATE_RUN);
  assign active_line = format_q ? ((line >= 11'd26) & (line <= 11'd745))
                                : (((line >= 11'd21) & (line <= 11'd560)) | ((line >= 11'd584) & (line <= 11'd1123)));
  assign field_bit = !format_q & (line >= 11'd564);
  assign vertical_bit = !active_line;
  assign eav = (sample < 12'd4);
  assign sav = (sample >= sav_start) & (sample < sav_start + 12'd4);
  assign active = active_line & (sample >= active_start);
  assign reference_index = eav ? sample[1:0] : sample[1:0] - sav_start[1:0];
  assign xyz = {1'b1, field_bit, vertical_bit, eav, vertical_bit ^ eav, field_bit ^ eav, field_bit ^ vertical_bit, field_bit ^ vertical_bit ^ eav, 2'b00};
  assign reference_word = (reference_index == 2'd0) ? 10'h3FF : ((reference_index == 2'd3) ? xyz : 10'h000);
  assign field_start_here = (sample == field_start_sample) & (line == first_line - 11'd1 | (!format_q & (line == 11'd583)));

  // Show a reference only from its first word, so that a start or a stop
  // inside one never sends part of it
  logic reference_open;
  logic show_reference;

  assign show_reference = (eav | sav) & ((reference_index == 2'd0) | reference_open);

  // Take a group at each even active sample
  logic group_due;

  assign group_due = running & active & !sample[0];
  assign fifo_pop = group_due & !underrun & !fifo_empty;
  assign fifo_clear = clear | (state == STATE_FLUSH);

  // Run the control state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      format_q <= 1'b0;
      lock_seen <= 1'b0;
      flush_ack <= 1'b0;
      flush_count <= '0;
      sample <= '0;
      line <= 11'd1;
      remaining <= '0;
      lines_back <= '0;
      delay <= '0;
      start_sample <= '0;
      start_line <= '0;
      underrun <= 1'b0;
      underrun_toggle <= 1'b0;
      field_toggle <= 1'b0;
    end else if (clear) begin
      state <= STATE_IDLE;
      lock_seen <= lock_event;
      flush_ack <= 1'b0;
      underrun <= 1'b0;
    end else if (flush_pending & !reference_open) begin
      if (state != STATE_FLUSH) begin
        state <= STATE_FLUSH;
        flush_count <= '0;
      end else if (flush_count == 2'd2) begin
        state <= STATE_IDLE;
        flush_ack <= flush_request;
        lock_seen <= lock_event;
      end else begin
        flush_count <= flush_count + 2'd1;
      end
      underrun <= 1'b0;
    end else if (lock_pending) begin
      state <= STATE_PREPARE;
      lock_seen <= lock_event;
      format_q <= format_720p;
      remaining <= lead - 16'(START_OFFSET);
      lines_back <= '0;
      delay <= 6'(START_DELAY - 1);
      underrun <= 1'b0;
    end else begin
      case (state)
        STATE_PREPARE: begin
          delay <= delay - 6'd1;
          if (delay > 6'd2) begin
            if (remaining >= {4'd0, samples_per_line}) begin
              remaining <= remaining - {4'd0, samples_per_line};
              lines_back <= lines_back + 6'd1;
            end
          end else if (delay == 6'd2) begin
            if (remaining > {4'd0, active_start}) begin
              start_sample <= active_start + samples_per_line - remaining[11:0];
              lines_back <= lines_back + 6'd1;
            end else begin
              start_sample <= active_start - remaining[11:0];
            end
          end else if (delay == 6'd1) begin
            if ({5'd0, lines_back} >= first_line) begin
              start_line <= first_line + lines_per_frame - {5'd0, lines_back};
            end else begin
              start_line <= first_line - {5'd0, lines_back};
            end
          end else begin
            state <= STATE_RUN;
            sample <= start_sample;
            line <= start_line;
          end
        end
        STATE_RUN: begin
          if (sample == samples_per_line - 12'd1) begin
            sample <= '0;
            line <= (line == lines_per_frame) ? 11'd1 : line + 11'd1;
          end else begin
            sample <= sample + 12'd1;
          end
          if (field_start_here) begin
            field_toggle <= !field_toggle;
          end
          if (group_due & fifo_empty & !underrun) begin
            underrun <= 1'b1;
            underrun_toggle <= !underrun_toggle;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Register the sample kind one cycle ahead of the output
  // An odd sample shows its group only if that group was popped for the
  // sample before, because a run can start at an odd sample with an old
  // group still in the register.
  logic [1:0] kind;
  logic [9:0] kind_reference;
  logic       kind_odd;
  logic       kind_black;
  logic       popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_BLANK;
      kind_reference <= '0;
      kind_odd <= 1'b0;
      kind_black <= 1'b0;
      popped <= 1'b0;
      reference_open <= 1'b0;
    end else begin
      kind <= !running ? KIND_BLANK : (show_reference ? KIND_REFERENCE : (active ? KIND_ACTIVE : KIND_BLANK));
      kind_reference <= reference_word;
      kind_odd <= sample[0];
      kind_black <= underrun | (group_due & fifo_empty) | (sample[0] & !popped);
      popped <= fifo_pop;
      reference_open <= running & show_reference & (reference_index != 2'd3);
    end
  end

  logic [39:0] group;
  logic        group_clock;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (test_enable),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group <= fifo_data;
  end

  // Drive the output sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data <= BLANKING;
    end else if (clear | (state == STATE_FLUSH) | (state == STATE_IDLE)) begin
      pix_data <= BLANKING;
    end else if (kind == KIND_REFERENCE) begin
      pix_data <= {kind_reference, kind_reference};
    end else if ((kind == KIND_ACTIVE) & !kind_black) begin
      pix_data <= kind_odd ? {group[9:0], group[19:10]} : {group[29:20], group[39:30]};
    end else begin
      pix_data <= BLANKING;
    end
  end

endmodule
