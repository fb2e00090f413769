// Register port and configuration registers

module config_regs (
  input  logic             clk,
  input  logic             clk_gated,
  input  logic             rst_n,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:2]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic [4:0]       count_select,
  input  logic [31:0]      count_data,
  output logic [3:0]       clear,

  output logic [3:0]       ctrl_enable,
  output logic [3:0]       ctrl_format,
  output logic [3:0][15:0] lead,
  output logic [3:0][7:0]  unlock_limit,

  input  logic [3:0]       stat_locked,
  input  logic [3:0]       stat_underrun,
  input  logic [3:0][15:0] stat_window_drops,
  input  logic [3:0][15:0] stat_concealed,

  output logic             access_active
);

  localparam logic [31:0] BLOCK_ID = 32'h4450_4B54;
  localparam logic [15:0] LEAD_RESET = 16'd2420;
  localparam logic [7:0]  UNLOCK_RESET = 8'd16;

  // Wait two cycles more than a local read, because counter reads pass one
  // pipeline stage each way between here and the loss counters
  localparam logic [1:0]  WAIT_CYCLES = 2'd2;

  logic        request;
  logic        write;
  logic [11:2] address;
  logic [31:0] write_data;

  logic        busy;
  logic [1:0]  wait_count;
  logic        start;
  logic        finish;
  logic [1:0]  access_history;

  logic        global_page;
  logic        channel_page;
  logic [1:0]  channel;
  logic [5:0]  offset;
  logic [31:0] scratch;
  logic [31:0] read_value;

  // Capture the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request    <= 1'b0;
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else begin
      request    <= reg_req;
      write      <= reg_write;
      address    <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Decode the address
  assign global_page = address[11:8] == 4'd0;
  assign channel_page = address[11:8] >= 4'd1 && address[11:8] <= 4'd4;
  assign channel = 2'(address[11:8] - 4'd1);
  assign offset = address[7:2];

  assign count_select = {channel, offset[3] ? 3'd4 : {1'b0, offset[1:0]}};

  // Four-phase handshake
  assign start = request & ~busy & ~reg_ack;
  assign finish = busy & (wait_count == 2'd0);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      wait_count <= '0;
      reg_ack    <= 1'b0;
    end else begin
      if (start) begin
        busy       <= 1'b1;
        wait_count <= WAIT_CYCLES;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy) begin
        wait_count <= wait_count - 2'd1;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Launch CLEAR early so that it reaches the loss counters on the acknowledge edge
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      clear <= '0;
    end else if (start && write && global_page && offset == 6'd2) begin
      clear <= write_data[3:0];
    end else begin
      clear <= '0;
    end
  end

  // Writable registers
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
      for (int index = 0; index < 4; index++) begin
        ctrl_enable[index]  <= 1'b0;
        ctrl_format[index]  <= 1'b0;
        lead[index]         <= LEAD_RESET;
        unlock_limit[index] <= UNLOCK_RESET;
      end
    end else if (finish && write) begin
      if (global_page && offset == 6'd3) begin
        scratch <= write_data;
      end
      for (int index = 0; index < 4; index++) begin
        if (channel_page && channel == 2'(index)) begin
          case (offset)
            6'd0: begin
              ctrl_enable[index] <= write_data[0];
              ctrl_format[index] <= write_data[1];
            end
            6'd1: lead[index] <= write_data[15:0];
            6'd2: unlock_limit[index] <= write_data[7:0];
            default: ;
          endcase
        end
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    if (global_page) begin
      case (offset)
        6'd0: read_value = BLOCK_ID;
        6'd1: read_value = {28'd0, stat_locked};
        6'd3: read_value = scratch;
        default: read_value = '0;
      endcase
    end else if (channel_page) begin
      case (offset)
        6'd0: read_value = {30'd0, ctrl_format[channel], ctrl_enable[channel]};
        6'd1: read_value = {16'd0, lead[channel]};
        6'd2: read_value = {24'd0, unlock_limit[channel]};
        6'd3: read_value = {30'd0, stat_underrun[channel], stat_locked[channel]};
        6'd4, 6'd5, 6'd6, 6'd7, 6'd10: read_value = count_data;
        6'd8: read_value = {16'd0, stat_window_drops[channel]};
        6'd9: read_value = {16'd0, stat_concealed[channel]};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= read_value;
    end
  end

  // Hold the gate open for two cycles after a request, so that a write
  // reaches the far end of the three-stage configuration routes. The history
  // is behind the gate itself, because it only changes while the gate is open.
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      access_history <= '0;
    end else begin
      access_history <= {access_history[0], request | busy | reg_ack};
    end
  end

  assign access_active = request | busy | reg_ack | (access_history != 2'd0);

endmodule
