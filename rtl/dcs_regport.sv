// Register port front end

module dcs_regport (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_toggle,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [15:0] hold_wdata,
  output logic        port_reset_n,
  input  logic        ack_toggle,
  input  logic [31:0] core_rdata,
  input  logic        core_cut,
  input  logic        port_reset_echo_n
);

  localparam logic [15:0] PORT_STATUS = 16'h7FFF;

  typedef enum logic [1:0] {
    P_WAIT,
    P_IDLE,
    P_BUSY,
    P_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    F_NONE,
    F_ASSERTED,
    F_RELEASED
  } confirm_t;

  port_state_t state;
  confirm_t    confirm;
  logic        reset_q;
  logic        ack_sync;
  logic        cut_sync;
  logic        cut_sync_q;
  logic        echo_sync_n;
  logic        req_low_seen;
  logic        was_cut;
  logic        port_cut;
  logic        core_ack;

  dcs_sync u_reset_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (port_reset_n)
  );

  // The port clears one cycle after the reset that the core sees, so the core
  // already sees the reset when the cleared request toggle reaches it.
  always_ff @(posedge clk_reg) begin
    reset_q <= port_reset_n;
  end

  dcs_sync u_ack_sync (
    .clk (clk_reg),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  dcs_sync u_cut_sync (
    .clk (clk_reg),
    .d   (core_cut),
    .q   (cut_sync)
  );

  dcs_sync u_echo_sync (
    .clk (clk_reg),
    .d   (port_reset_echo_n),
    .q   (echo_sync_n)
  );

  // Follow the core's confirmation of this reset and of its end. The tracker
  // restarts in the first reset cycle and keeps running through the reset,
  // because the confirmation can come back before the port leaves reset.
  always_ff @(posedge clk_reg) begin
    if (!port_reset_n && reset_q) begin
      confirm <= F_NONE;
    end else if (!echo_sync_n) begin
      confirm <= F_ASSERTED;
    end else if (confirm == F_ASSERTED) begin
      confirm <= F_RELEASED;
    end
  end

  // four-phase handshake
  always_ff @(posedge clk_reg) begin
    cut_sync_q <= cut_sync;
    if (!reset_q) begin
      state <= P_WAIT;
      req_toggle <= 1'b0;
      req_low_seen <= req_low_seen | !reg_req;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      port_cut <= 1'b0;
      was_cut <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_ack <= 1'b0;
      case (state)
        P_WAIT: begin
          if (!reg_req) begin
            req_low_seen <= 1'b1;
          end
          if (confirm == F_RELEASED && (req_low_seen || !reg_req)) begin
            state <= P_IDLE;
          end
        end
        P_IDLE: begin
          if (reg_req) begin
            if (reg_addr == PORT_STATUS) begin
              reg_rdata <= reg_we ? 32'd0 : {31'd0, port_cut};
              if (!reg_we) begin
                port_cut <= 1'b0;
              end
              reg_ack <= 1'b1;
              state <= P_ACK;
            end else if (!cut_sync) begin
              hold_we <= reg_we;
              hold_addr <= reg_addr;
              hold_wdata <= reg_wdata;
              req_toggle <= !req_toggle;
              was_cut <= 1'b0;
              state <= P_BUSY;
            end
          end
        end
        P_BUSY: begin
          if (cut_sync) begin
            was_cut <= 1'b1;
          end
          // The read data is a held clk_core register, sampled only once the
          // synchronized acknowledge toggle has moved.
          if (ack_sync == req_toggle && !cut_sync) begin
            reg_rdata <= (was_cut || hold_we) ? 32'd0 : core_rdata;
            if (was_cut) begin
              port_cut <= 1'b1;
            end
            reg_ack <= 1'b1;
            core_ack <= 1'b1;
            state <= P_ACK;
          end
        end
        P_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= P_IDLE;
          end
        end
        default: state <= P_WAIT;
      endcase

      // Forget a low request at the start of a reset, so that only a request
      // raised during or after the reset is served afterwards.
      if (!port_reset_n) begin
        req_low_seen <= 1'b0;
      end
    end
  end

  // checks
`ifndef SYNTHESIS
  // Hold the checks until the reset has been seen, because gate-level runs
  // start the reset synchronizer at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_reg) begin
    if (!reset_q) begin
      reset_seen <= 1'b1;
    end
    if (reset_q && reset_seen) begin
      assert (!(core_ack && cut_sync_q));
      assert (!(state == P_BUSY && reg_ack));
    end
  end
`endif

endmodule
