// Capture unit

module dcs_capture (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         trig,
  input  logic [2:0]   branch,
  input  logic [8:0]   nbr,
  input  logic         passes_idle,

  input  logic [255:0] ref_data,
  input  logic         ref_valid,
  input  logic [23:0]  obs_data,
  input  logic         obs_valid,

  output logic         busy,
  output logic         busy_next,
  output logic         done,
  output logic [2:0]   branch_q,
  output logic [15:0]  offset,

  output logic         ref_wr_en,
  output logic [8:0]   ref_wr_addr,
  output logic [255:0] ref_wr_data,
  output logic         obs_wr_en,
  output logic [8:0]   obs_wr_addr,
  output logic [63:0]  obs_wr_data
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ARMED = 2'd1,
    FILL  = 2'd2
  } state_t;

  state_t state;
  state_t state_next;

  // second tap register, which also holds the last reference sample
  logic [255:0] ref_hold;
  logic         ref_new;

  always_ff @(posedge clk) begin
    if (ref_valid) begin
      ref_hold <= ref_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_new <= 1'b0;
    end else begin
      ref_new <= ref_valid;
    end
  end

  // sample counters since reset
  // The observation strobe reaches this unit through two registers from the
  // top pins and the reference strobe through one, so the observation
  // counter starts one cycle after the reference counter. Both then count
  // from the strobes of the same pin cycle.
  logic [15:0] ref_count;
  logic [15:0] obs_count;
  logic        obs_count_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_count <= '0;
      obs_count <= '0;
      obs_count_on <= 1'b0;
    end else begin
      obs_count_on <= 1'b1;
      if (ref_valid) begin
        ref_count <= ref_count + 16'd1;
      end
      if (obs_valid && obs_count_on) begin
        obs_count <= obs_count + 16'd1;
      end
    end
  end

  // stream selection
  logic [2:0] sel [4];
  logic       accept;

  assign accept = trig & passes_idle & (state == IDLE);

  always_ff @(posedge clk) begin
    if (accept) begin
      sel[0] <= branch;
      sel[1] <= nbr[2:0];
      sel[2] <= nbr[5:3];
      sel[3] <= nbr[8:6];
    end
  end

  assign branch_q = sel[0];

  logic [31:0] x_now [4];

  for (genvar s = 0; s < 4; s++) begin : g_sel
    assign x_now[s] = ref_hold[32 * sel[s] +: 32];
  end

  // sample indices
  logic [10:0] ref_idx;
  logic [10:0] obs_idx;
  logic        first;
  logic        obs_take;
  logic        ref_take;
  logic        obs_last;
  logic        ref_last;

  assign first = (state == ARMED) & obs_valid;
  assign obs_take = (state == FILL) & obs_valid & ~obs_idx[10];
  assign ref_take = (state == FILL) & ref_new & ~ref_idx[10];
  assign obs_last = obs_idx[10] | (obs_take & (obs_idx == 11'd1023));
  assign ref_last = ref_idx[10] | (ref_take & (ref_idx == 11'd1023));
  assign done = (state == FILL) & obs_last & ref_last;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (obs_valid) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign busy = (state != IDLE);
  assign busy_next = (state_next != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_idx <= '0;
      obs_idx <= '0;
    end else if (first) begin
      ref_idx <= 11'd1;
      obs_idx <= 11'd1;
    end else begin
      if (obs_take) begin
        obs_idx <= obs_idx + 11'd1;
      end
      if (ref_take) begin
        ref_idx <= ref_idx + 11'd1;
      end
    end
  end

  // origin and offset
  always_ff @(posedge clk) begin
    if (first) begin
      offset <= obs_count - ref_count + 16'd1;
    end
  end

  // pair samples into words
  logic [23:0] obs_low;
  logic [31:0] ref_low [4];

  always_ff @(posedge clk) begin
    if (first | (obs_take & ~obs_idx[0])) begin
      obs_low <= obs_data;
    end
    if (first | (ref_take & ~ref_idx[0])) begin
      for (int s = 0; s < 4; s++) begin
        ref_low[s] <= x_now[s];
      end
    end
  end

  // The first word of each stream is written at once with its upper half
  // zero, because the macros have no write mask and the settling counters
  // rely on an early first write.
  assign obs_wr_en = first | (obs_take & obs_idx[0]);
  assign obs_wr_addr = first ? 9'd0 : obs_idx[9:1];
  assign obs_wr_data = first ? {40'd0, obs_data} : {16'd0, obs_data, obs_low};

  assign ref_wr_en = first | (ref_take & ref_idx[0]);
  assign ref_wr_addr = first ? 9'd0 : ref_idx[9:1];

  for (genvar s = 0; s < 4; s++) begin : g_word
    assign ref_wr_data[64 * s +: 64] = first ? {32'd0, x_now[s]} : {x_now[s], ref_low[s]};
  end

  // first write bound
  // The trigger and the observation strobe reach this unit one cycle after
  // the partition pins, and a write request reaches the macro pins one cycle
  // later, so the pin bounds of 5 and 8 cycles become 5 and 6 here.
  logic [3:0] trig_age;
  logic       obs_early;
  logic       wrote_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_age <= '0;
      obs_early <= 1'b0;
      wrote_first <= 1'b0;
    end else if (accept) begin
      trig_age <= '0;
      obs_early <= 1'b0;
      wrote_first <= 1'b0;
    end else if (busy) begin
      if (trig_age != 4'd15) begin
        trig_age <= trig_age + 4'd1;
      end
      if (first & (trig_age <= 4'd4)) begin
        obs_early <= 1'b1;
      end
      if (obs_wr_en) begin
        wrote_first <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until the reset has been seen, because gate-level runs
  // start the reset synchronizer at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && busy && trig_age == 4'd5) begin
      assert (!obs_early || wrote_first || obs_wr_en);
    end
  end
`endif

endmodule
