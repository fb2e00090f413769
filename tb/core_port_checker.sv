// Ingress and register port checker
`timescale 1ns/1ps

module core_port_checker (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tdest,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        judge,
  output logic        settled
);

  localparam int ACK_LIMIT = 8;
  localparam int ACK_AFTER_RESET = 3;
  localparam int READY_AFTER_RESET = 100;
  localparam int STALL_LIMIT = 256;
  localparam int IDLE_LIMIT = 64;

  typedef enum int {PORT_IDLE, PORT_WAIT, PORT_ACKED, PORT_RELEASE} port_state_t;

  int release_edges = 1000000;
  bit ready_seen = 1'b1;
  int stall_run = 0;
  int idle_run = 0;
  real edge_time = -1.0;

  // previous beat
  logic held_valid = 1'b0;
  logic held_ready = 1'b0;
  logic [74:0] held_beat = '0;

  // register request in progress
  port_state_t port_state = PORT_IDLE;
  int wait_edges = 0;
  int wait_limit = ACK_LIMIT + 1;
  logic [44:0] request = '0;

  assign settled = rst_core_n && ready_seen;

  // Report a failure and stop
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
    $finish;
  endtask

  // Note the time of each core clock edge
  always @(posedge clk_core)
    edge_time = $realtime;

  // Check that outputs change only at a core clock edge
  always @(s_axis_tready or reg_ack or reg_rdata)
    if (judge && rst_core_n && $realtime != edge_time)
      fail($sformatf("registered_outputs: s_axis_tready %b reg_ack %b reg_rdata %08h changed between clock edges", s_axis_tready, reg_ack, reg_rdata));

  // Check the reset state in mid-cycle as well
  always @(negedge clk_core)
    if (judge && !rst_core_n && (s_axis_tready !== 1'b0 || reg_ack !== 1'b0))
      fail($sformatf("reset_outputs: s_axis_tready %b reg_ack %b during rst_core_n", s_axis_tready, reg_ack));

  // Check both ports at every edge
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (judge && (s_axis_tready !== 1'b0 || reg_ack !== 1'b0))
        fail($sformatf("reset_outputs: s_axis_tready %b reg_ack %b during rst_core_n", s_axis_tready, reg_ack));
      release_edges = 0;
      ready_seen = 1'b0;
      port_state = reg_req ? PORT_WAIT : PORT_IDLE;
      wait_edges = 0;
      wait_limit = ACK_AFTER_RESET + ACK_LIMIT + 1;
      request = {reg_write, reg_addr, reg_wdata};
    end else if (judge) begin
      release_edges++;
      if ($isunknown(s_axis_tready) || $isunknown(reg_ack))
        fail($sformatf("unknown_output: s_axis_tready %b reg_ack %b", s_axis_tready, reg_ack));

      // dr6_ready_after_reset: ready rises within 100 cycles of the core reset release
      if (s_axis_tready)
        ready_seen = 1'b1;
      if (!ready_seen && release_edges > READY_AFTER_RESET + 1)
        fail($sformatf("dr6_ready_after_reset: s_axis_tready still low %0d cycles after rst_core_n release", READY_AFTER_RESET));

      // Keep reg_ack low until the register block leaves reset
      if (release_edges <= ACK_AFTER_RESET && reg_ack)
        fail($sformatf("ack_after_reset: reg_ack high %0d cycles after rst_core_n release", release_edges - 1));

      // dr4_ready_stall: ready never stays low while a beat waits
      if (settled && s_axis_tvalid && !s_axis_tready) begin
        stall_run++;
        if (stall_run > STALL_LIMIT)
          fail($sformatf("dr4_ready_stall: s_axis_tready low for %0d cycles with a beat offered", STALL_LIMIT));
      end else begin
        stall_run = 0;
      end

      // dr2_credit_idle: every credit is back once the stream has been idle
      if (settled && !s_axis_tvalid) begin
        idle_run++;
        if (idle_run >= IDLE_LIMIT && !s_axis_tready)
          fail($sformatf("dr2_credit_idle: s_axis_tready low after %0d idle cycles", idle_run));
      end else begin
        idle_run = 0;
      end

      // Check the register handshake
      case (port_state)
        PORT_IDLE: begin
          if (reg_ack)
            fail("reg_handshake: reg_ack high without a request");
          if (reg_req) begin
            port_state = PORT_WAIT;
            wait_edges = 1;
            wait_limit = ACK_LIMIT + 1;
            request = {reg_write, reg_addr, reg_wdata};
          end
        end
        PORT_WAIT: begin
          wait_edges++;
          if (!reg_req)
            fail("reg_handshake: reg_req dropped before reg_ack");
          if (reg_ack) begin
            port_state = PORT_ACKED;
            if (!reg_write && $isunknown(reg_rdata))
              fail($sformatf("unknown_output: reg_rdata %08h with reg_ack", reg_rdata));
          end else if (wait_edges >= wait_limit) begin
            fail($sformatf("reg_ack_time: no reg_ack %0d cycles after the request", wait_edges - 1));
          end
        end
        PORT_ACKED: begin
          if (!reg_ack)
            fail("reg_handshake: reg_ack fell while reg_req was high");
          if (!reg_req) begin
            port_state = PORT_RELEASE;
            wait_edges = 1;
          end
        end
        default: begin
          wait_edges++;
          if (reg_req)
            fail("reg_handshake: a new request before reg_ack fell");
          if (!reg_ack)
            port_state = PORT_IDLE;
          else if (wait_edges >= ACK_LIMIT + 1)
            fail($sformatf("reg_handshake: reg_ack still high %0d cycles after reg_req fell", ACK_LIMIT));
        end
      endcase
      if ((port_state == PORT_WAIT || port_state == PORT_ACKED) && request !== {reg_write, reg_addr, reg_wdata})
        fail("reg_handshake: request changed before it was acknowledged");

      // Hold a beat that was not taken
      if (held_valid && !held_ready && (!s_axis_tvalid || held_beat !== {s_axis_tdest, s_axis_tlast, s_axis_tkeep, s_axis_tdata}))
        fail("axi_hold: the bench changed a beat that was not accepted");
    end
    held_valid = s_axis_tvalid;
    held_ready = s_axis_tready;
    held_beat = {s_axis_tdest, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  end

endmodule
