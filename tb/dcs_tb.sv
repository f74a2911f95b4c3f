// Plecotus-DCS testbench

`timescale 1ns/1ps

module dcs_tb #(
  // Branch time limit of the configured MAC array
  // Two units are held to the locked goal of 43,500 cycles and three to the
  // specification's 29,000. Any other size has no limit and fails the run.
  // It is a parameter so that a build can tighten it and see the check fail.
  parameter int BRANCH_LIMIT = (dcs_pkg::MAC_UNITS == 2) ? 43500 : (dcs_pkg::MAC_UNITS == 3) ? 29000 : 0
);

  localparam int RX = 8;
  localparam int N = 1024;
  localparam int HIST = 1 << 17;
  localparam int MAXTRIG = 32;
  localparam int CASE_LINES = 4096;
  localparam int SCHED_LATENCY = 8;
  localparam int TRIG_SPACING = 216;
  localparam int COEF_TOL = 16;
  localparam real REG_PERIOD = 8.0;

  // Cycles from the last capture sample on the pins to the move of fbrx_sel
  localparam int MOVE_LATENCY = 5;

  // MAC array size
  localparam int MAC_UNITS = dcs_pkg::MAC_UNITS;

  // Branch time of a trigger that nothing holds back
  // The passes take a fixed number of cycles, so a branch that waits for no
  // spacing, hold or solver takes exactly this long, as the spacing run
  // measured it at each size. Any change to it is a change of the schedule.
  localparam int BRANCH_EXACT = (MAC_UNITS == 2) ? 42765 : (MAC_UNITS == 3) ? 28622 : 0;

  // Cycles allowed for one branch with its capture and settling
  localparam int BRANCH_WAIT = BRANCH_LIMIT + 6000;

  // The port may still complete an access this long after rst_core_n falls (core and port synchronizers)
  localparam real ACK_BLIND = 3.0 * REG_PERIOD + 4.0;
  localparam logic [31:0] ID_VALUE = 32'h4443_5301;

  // Register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0001;
  localparam logic [15:0] A_START = 16'h0002;
  localparam logic [15:0] A_SETTLE = 16'h0003;
  localparam logic [15:0] A_STAGGER = 16'h0004;
  localparam logic [15:0] A_MASK = 16'h0005;
  localparam logic [15:0] A_HOLD = 16'h0006;
  localparam logic [15:0] A_RELEASE = 16'h0007;
  localparam logic [15:0] A_NBR = 16'h0008;
  localparam logic [15:0] A_PORT = 16'h7FFF;

  // Stream modes
  localparam int OFF = 0;
  localparam int GEN = 1;
  localparam int PLAY = 2;

  // Case player states
  localparam int C_PREFIX = 0;
  localparam int C_WAIT = 1;
  localparam int C_LEAD = 2;
  localparam int C_RUN = 3;
  localparam int C_DONE = 4;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  real  period_ns = 0.943;

  // DUT ports
  logic [2047:0] ref_data = '0;
  logic [7:0]    ref_valid = '0;
  logic [191:0]  obs_data = '0;
  logic [7:0]    obs_valid = '0;
  logic          reg_req;
  logic          reg_we;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [23:0]   fbrx_sel;
  logic [7:0]    fbrx_trig;
  logic          scan_en = 1'b0;
  logic [34:0]   scan_in = '0;
  logic [34:0]   scan_out;

  dcs_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .obs_data   (obs_data),
    .obs_valid  (obs_valid),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .fbrx_sel   (fbrx_sel),
    .fbrx_trig  (fbrx_trig),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  dcs_tb_host host (
    .clk_reg   (clk_reg),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ------------------------------------------------------------------
  // Reporting

  int errors = 0;
  string test_name = "workload";

  function automatic void fail(input string msg);
    errors++;
    $display("ERROR @%0d: %s", cyc, msg);
    if (errors >= 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_bench();
    $display("%s: %0d errors, %0d core cycles, %0d register accesses",
             test_name, errors, cyc, host.accesses);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    int half_ps;
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    half_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - half_ps) / 1000.0) clk_core = 1'b1;
      #(real'(half_ps) / 1000.0) clk_core = 1'b0;
    end
  end

  // Start clk_reg at an odd offset so the two clocks share no phase
  initial begin
    #3.217;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // Stop a hung run
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog expired after %0d us", limit_us));
    finish_bench();
  end

  // ------------------------------------------------------------------
  // Stimulus data

  function automatic logic [31:0] mix32(input logic [31:0] v);
    v = v ^ (v >> 16);
    v = v * 32'h7feb352d;
    v = v ^ (v >> 15);
    v = v * 32'h846ca68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  // One reference tap: I and Q in -1024 to 1023
  function automatic logic [31:0] tap(input int r, input int b, input int k);
    logic [31:0] h;
    logic [25:0] index;
    index = 26'(k + 32'h0010_0000);
    h = mix32({r[2:0], b[2:0], index});
    return {{5{h[26]}}, h[26:16], {5{h[10]}}, h[10:0]};
  endfunction

  function automatic logic [255:0] ref_word(input int r, input int k);
    logic [255:0] w;
    for (int b = 0; b < 8; b++) w[32*b +: 32] = tap(r, b, k);
    return w;
  endfunction

  // Right shift of every coupling of a source, for weak observations
  int coupling_shift [RX] = '{default: 0};

  // Coupling of stream s into the observation of branch b, Q1.14
  function automatic logic [31:0] coef_true(input int r, input int b, input int s);
    logic [31:0] h;
    int ci;
    int cq;
    h = mix32(32'h6c0e_0000 | (r << 8) | (b << 4) | s);
    ci = int'(h[15:0] % 16'd3001) - 1500;
    cq = int'(h[31:16] % 16'd3001) - 1500;
    if (s == 0) begin
      ci = ci + 10500;
      cq = 2 * cq;
    end
    ci = ci >>> coupling_shift[r];
    cq = cq >>> coupling_shift[r];
    return {cq[15:0], ci[15:0]};
  endfunction

  function automatic longint sx12(input logic [11:0] v);
    return longint'($signed(v));
  endfunction

  function automatic longint sx16(input logic [15:0] v);
    return longint'($signed(v));
  endfunction

  function automatic longint sat(input longint v, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (v > top) return top;
    if (v < -top - 1) return -top - 1;
    return v;
  endfunction

  // True delay of each receiver in samples
  int delay_true [RX] = '{5, -7, 12, 0, 21, -19, 9, 30};

  // Stimulus source of each receiver (taps, coupling and delay)
  int source [RX] = '{0, 1, 2, 3, 4, 5, 6, 7};

  // Neighbor table as last written, reset value from the register map
  logic [8:0] nbr_table [8];

  function automatic logic [8:0] nbr_reset(input int b);
    logic [2:0] n1;
    logic [2:0] n2;
    logic [2:0] n3;
    n1 = 3'(b + 1);
    n2 = 3'(b + 7);
    n3 = 3'(b + 2);
    return {n3, n2, n1};
  endfunction

  // Observation of receiver r: coupled sum of the delayed taps of the selected branch
  function automatic logic [23:0] obs_word(input int r, input int k, input int sel);
    int stream [4];
    longint acc_i;
    longint acc_q;
    longint xi;
    longint xq;
    longint ci;
    longint cq;
    logic [31:0] t;
    logic [31:0] c;
    logic [11:0] yi;
    logic [11:0] yq;
    stream[0] = sel;
    stream[1] = int'(nbr_table[sel][2:0]);
    stream[2] = int'(nbr_table[sel][5:3]);
    stream[3] = int'(nbr_table[sel][8:6]);
    acc_i = 0;
    acc_q = 0;
    for (int s = 0; s < 4; s++) begin
      t = tap(source[r], stream[s], k - delay_true[source[r]]);
      c = coef_true(source[r], sel, s);
      xi = sx16(t[15:0]);
      xq = sx16(t[31:16]);
      ci = sx16(c[15:0]);
      cq = sx16(c[31:16]);
      acc_i += ci * xi - cq * xq;
      acc_q += ci * xq + cq * xi;
    end
    yi = 12'(sat((acc_i + 8192) >>> 14, 12));
    yq = 12'(sat((acc_q + 8192) >>> 14, 12));
    return {yq, yi};
  endfunction

  // ------------------------------------------------------------------
  // Stream drivers and output monitor

  longint cyc = 0;
  bit     monitor_on = 1'b0;
  int     core_low_cycles = 0;

  // Per receiver stream set-up
  int mode [RX];
  int pattern [RX];
  int spacing [RX];
  int lead [RX];
  int lag [RX];

  // Per receiver stream state
  int     gap [RX];
  int     k_obs [RX];
  int     k_ref [RX];
  bit     ref_pending [RX];
  bit [3:0] obs_due [RX];
  longint obs_total [RX];

  // Observation history of generated streams
  logic [23:0] hist_y [RX][HIST];
  int          hist_cyc [RX][HIST];
  int          hist_refk [RX][HIST];
  int          hist_ref_cyc [RX][HIST];

  // Case data
  logic [255:0] case_ref [RX][CASE_LINES];
  logic [23:0]  case_obs [RX][CASE_LINES];
  logic [31:0]  case_param [RX][8];
  logic [63:0]  case_expect [RX][8];
  logic [63:0]  case_capture [RX][512];
  string        case_name [RX];
  int           case_state [RX];
  int           case_idx [RX];
  int           case_wait [RX];
  longint       case_first_cyc [RX];

  // Trigger log
  longint     trig_cyc [RX][MAXTRIG];
  int         trig_sel [RX][MAXTRIG];
  logic [8:0] trig_nbr [RX][MAXTRIG];
  int         trig_k [RX][MAXTRIG];
  int         trig_count [RX];
  int         trig_after_reset [RX];
  longint     sel_change_cyc [RX];
  longint     move_cyc [RX][MAXTRIG];
  int         sel_prev [RX];
  longint     capture_guard [RX];
  int         last_trig_rx = -1;
  longint     last_trig_snap = 0;
  int         stagger_at_last = 0;
  int         min_spacing = 1 << 30;
  int         trig_total = 0;

  // Exact trigger spacing, counted at the pins
  bit         exact_spacing = 1'b0;
  int         pin_last_rx = -1;
  int         pin_samples = 0;
  int         pin_need = 0;
  int         pin_closest = 1 << 30;

  // Strobe spacing that every receiver takes after a given number of triggers
  int         rate_switch_after = 0;
  int         rate_switch_spacing = 2;

  // Register values the bench has written
  int settle_val = 64;
  int stagger_val = 0;
  int stagger_floor = 0;
  bit check_settle = 1'b1;

  function automatic int next_gap(input int r);
    logic [31:0] h;
    h = mix32(32'h5a00_0000 ^ (r << 20) ^ k_obs[r]);
    case (pattern[r])
      1: return 2 + int'(h[0]);
      2: return 2 + int'(h[15:0] % 16'(spacing[r] - 1));
      3: return k_ref[r][0] ? 3 : 2;
      default: return spacing[r];
    endcase
  endfunction

  function automatic void note_trigger(input int r, input int sel);
    longint t;
    longint samples;
    int need;
    int i;
    t = cyc - 1;
    if (!rst_core_n && core_low_cycles > 6)
      fail($sformatf("fbrx_trig[%0d] during core reset", r));
    if (last_trig_rx >= 0) begin
      samples = obs_total[last_trig_rx] - last_trig_snap;
      need = TRIG_SPACING + ((stagger_at_last < stagger_floor) ? stagger_at_last : stagger_floor) - 1;
      if (samples < min_spacing) min_spacing = int'(samples);
      if (samples < need)
        fail($sformatf("trigger of rx %0d only %0d samples of rx %0d after its trigger (need %0d)",
                       r, samples, last_trig_rx, need + 1));
    end
    if (check_settle && sel_change_cyc[r] >= 0 && t - sel_change_cyc[r] < settle_val)
      fail($sformatf("trigger of rx %0d %0d cycles after fbrx_sel moved, SETTLE %0d",
                     r, t - sel_change_cyc[r], settle_val));
    i = trig_count[r];
    if (i >= MAXTRIG) begin
      fail($sformatf("more than %0d triggers on rx %0d", MAXTRIG, r));
    end else begin
      trig_cyc[r][i] = t;
      trig_sel[r][i] = sel;
      trig_nbr[r][i] = nbr_table[sel];
      trig_k[r][i] = k_obs[r];
      move_cyc[r][i] = -1;
      trig_count[r] = i + 1;
    end
    trig_after_reset[r]++;
    trig_total++;
    if (rate_switch_after > 0 && trig_total == rate_switch_after) begin
      for (int k = 0; k < RX; k++) spacing[k] = rate_switch_spacing;
      $display("  strobes of every receiver now one in %0d clocks (after trigger %0d)",
               rate_switch_spacing, trig_total);
    end
    last_trig_rx = r;
    last_trig_snap = obs_total[r];
    stagger_at_last = stagger_val;
    capture_guard[r] = obs_total[r] + N - 1;
    $display("  trigger rx %0d branch %0d at cycle %0d", r, sel, t);
  endfunction

  always @(posedge clk_core) begin : radio
    logic [2047:0] ref_next;
    logic [191:0]  obs_next;
    logic [7:0]    ref_strobe;
    logic [7:0]    obs_strobe;
    logic [7:0]    trig_now;
    logic [31:0]   junk;
    logic [255:0]  word;
    logic [23:0]   sample;
    bit            send_ref;
    bit            send_obs;
    int            sel;
    int            idx;

    trig_now = fbrx_trig;
    junk = mix32(cyc[31:0]);
    ref_next = ref_data;
    obs_next = obs_data;
    ref_strobe = '0;
    obs_strobe = '0;

    if (!rst_core_n) core_low_cycles++;
    else core_low_cycles = 0;

    // A core reset abandons every capture
    if (!rst_core_n)
      for (int r = 0; r < RX; r++) capture_guard[r] = 0;
    if (!rst_core_n && core_low_cycles > 3) begin
      last_trig_rx = -1;
      pin_last_rx = -1;
      for (int r = 0; r < RX; r++) trig_after_reset[r] = 0;
    end

    // Count observation strobes of the receiver triggered last, strictly between triggers
    if (monitor_on && exact_spacing) begin
      if (trig_now != 0) begin
        if (pin_last_rx >= 0) begin
          if (pin_samples < pin_closest) pin_closest = pin_samples;
          if (pin_samples < pin_need)
            fail($sformatf("trigger 0x%02h only %0d observation samples of rx %0d after its trigger at the pins (need %0d)",
                           trig_now, pin_samples, pin_last_rx, pin_need));
        end
        for (int r = 0; r < RX; r++) if (trig_now[r]) pin_last_rx = r;
        pin_samples = 0;
        pin_need = TRIG_SPACING + stagger_val;
      end else if (pin_last_rx >= 0 && obs_valid[pin_last_rx]) begin
        pin_samples++;
      end
    end

    // Watch the switch and the triggers
    if (monitor_on) begin
      for (int r = 0; r < RX; r++) begin
        sel = int'(fbrx_sel[3*r +: 3]);
        if (sel != sel_prev[r]) begin
          if (obs_total[r] < capture_guard[r])
            fail($sformatf("fbrx_sel of rx %0d moved to %0d after %0d of 1024 capture samples", r, sel,
                           obs_total[r] - (capture_guard[r] - N + 1)));
          sel_prev[r] = sel;
          sel_change_cyc[r] = cyc - 1;
          if (rst_core_n && trig_count[r] > 0 && move_cyc[r][trig_count[r] - 1] < 0)
            move_cyc[r][trig_count[r] - 1] = cyc - 1;
        end
        if (trig_now[r]) note_trigger(r, sel);
      end
    end

    // Drive the streams of this cycle
    for (int r = 0; r < RX; r++) begin
      send_ref = 1'b0;
      send_obs = 1'b0;
      word = {8{junk}};
      sample = junk[23:0] ^ 24'h5a5a5a;
      sel = int'(fbrx_sel[3*r +: 3]);

      if (mode[r] == GEN && lag[r] > 0) begin
        // Pace the reference and send each observation lag clocks after its reference
        send_obs = obs_due[r][lag[r] - 1];
        obs_due[r] = obs_due[r] << 1;
        if (gap[r] == 0) begin
          send_ref = 1'b1;
          obs_due[r][0] = 1'b1;
          gap[r] = next_gap(r) - 1;
        end else begin
          gap[r]--;
        end
      end else if (mode[r] == GEN) begin
        if (ref_pending[r]) begin
          send_ref = 1'b1;
          ref_pending[r] = 1'b0;
        end
        if (gap[r] == 0) begin
          send_obs = 1'b1;
          if (lead[r] != 0) ref_pending[r] = 1'b1;
          else send_ref = 1'b1;
          gap[r] = next_gap(r) - 1;
        end else begin
          gap[r]--;
        end
      end
      if (mode[r] == GEN) begin
        if (send_ref) begin
          word = ref_word(source[r], k_ref[r]);
          hist_ref_cyc[r][k_ref[r] & (HIST - 1)] = int'(cyc);
          k_ref[r]++;
        end
        if (send_obs) begin
          sample = obs_word(r, k_obs[r], sel);
          idx = k_obs[r] & (HIST - 1);
          hist_y[r][idx] = sample;
          hist_cyc[r][idx] = int'(cyc);
          hist_refk[r][idx] = k_ref[r] - 1;
          k_obs[r]++;
        end
      end

      if (mode[r] == PLAY) begin
        if (case_state[r] == C_PREFIX) begin
          if (case_idx[r] >= int'(case_param[r][4])) begin
            case_state[r] = C_WAIT;
          end else if (gap[r] == 0) begin
            send_ref = 1'b1;
            send_obs = 1'b1;
            word = case_ref[r][case_idx[r]];
            sample = case_obs[r][case_idx[r]];
            case_idx[r]++;
            gap[r] = spacing[r] - 1;
          end else begin
            gap[r]--;
          end
        end
        if (case_state[r] == C_WAIT && trig_now[r]) begin
          case_state[r] = C_LEAD;
          case_wait[r] = lead[r] - 1;
        end
        if (case_state[r] == C_LEAD) begin
          if (case_wait[r] == 0) begin
            case_state[r] = C_RUN;
            gap[r] = 0;
            case_first_cyc[r] = cyc;
          end else begin
            case_wait[r]--;
          end
        end
        if (case_state[r] == C_RUN) begin
          if (ref_pending[r]) begin
            send_ref = 1'b1;
            word = case_ref[r][case_idx[r] - 1];
            ref_pending[r] = 1'b0;
          end
          if (case_idx[r] >= int'(case_param[r][2])) begin
            if (!ref_pending[r]) case_state[r] = C_DONE;
          end else if (gap[r] == 0) begin
            send_obs = 1'b1;
            sample = case_obs[r][case_idx[r]];
            if (case_param[r][6] != 0) begin
              ref_pending[r] = 1'b1;
            end else begin
              send_ref = 1'b1;
              word = case_ref[r][case_idx[r]];
            end
            case_idx[r]++;
            gap[r] = spacing[r] - 1;
          end else begin
            gap[r]--;
          end
        end
      end

      ref_next[256*r +: 256] = word;
      obs_next[24*r +: 24] = sample;
      ref_strobe[r] = send_ref;
      obs_strobe[r] = send_obs;
      if (send_obs) obs_total[r]++;
    end

    ref_data <= ref_next;
    obs_data <= obs_next;
    ref_valid <= ref_strobe;
    obs_valid <= obs_strobe;
    cyc <= cyc + 1;
  end

  // ------------------------------------------------------------------
  // Register port protocol monitor

  bit      port_check = 1'b0;
  logic    ack_q = 1'b0;
  logic    req_q = 1'b0;
  logic [31:0] rdata_q = '0;
  int      reg_low_cycles = 0;
  int      reg_quiet = 0;
  realtime t_core_fall = 0.0;

  always @(negedge rst_core_n) t_core_fall = $realtime;

  always @(posedge clk_reg) begin : port_monitor
    if (!rst_reg_n) begin
      reg_low_cycles++;
      reg_quiet = 4;
    end else begin
      reg_low_cycles = 0;
      if (reg_quiet > 0) reg_quiet--;
    end
    if (port_check) begin
      if (reg_ack && reg_low_cycles > 4)
        fail("reg_ack high during the register reset");
      if (reg_ack && !ack_q) begin
        if (!req_q && reg_quiet == 0 && rst_reg_n)
          fail("reg_ack rose without a request");
        if (!rst_core_n && reg_addr != A_PORT && $realtime - t_core_fall > ACK_BLIND)
          fail($sformatf("reg_ack rose for address 0x%04h %0.1f ns into the core reset", reg_addr,
                         $realtime - t_core_fall));
      end
      if (!reg_ack && ack_q && req_q && rst_reg_n && reg_quiet == 0)
        fail("reg_ack dropped while the request was high");
      if (reg_ack && ack_q && !reg_we && reg_rdata != rdata_q && rst_reg_n)
        fail("reg_rdata changed while reg_ack was high");
    end
    ack_q = reg_ack;
    req_q = reg_req;
    rdata_q = reg_rdata;
  end

  // ------------------------------------------------------------------
  // Register access tasks

  task automatic wr(input logic [15:0] a, input logic [31:0] d);
    logic [31:0] unused;
    logic ok;
    host.access(1'b1, a, d, unused, ok);
    if (!ok) fail($sformatf("write 0x%04h timed out", a));
    if (a == A_SETTLE) settle_val = int'(d[15:0]);
    if (a == A_STAGGER) stagger_val = int'(d[15:0]);
    if (a >= A_NBR && a < A_NBR + 8) nbr_table[a - A_NBR] = d[8:0];
  endtask

  task automatic rd(input logic [15:0] a, output logic [31:0] d);
    logic ok;
    host.access(1'b0, a, '0, d, ok);
    if (!ok) begin
      fail($sformatf("read 0x%04h timed out", a));
      d = '0;
    end
  endtask

  task automatic expect_reg(input logic [15:0] a, input logic [31:0] value, input string what);
    logic [31:0] d;
    rd(a, d);
    if (d !== value) fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, a, d, value));
  endtask

  function automatic logic [15:0] window(input int k, input int res_addr, input int half);
    return 16'(32'h8000 + 32'h1000 * k + 2 * res_addr + half);
  endfunction

  task automatic rd64(input int k, input int res_addr, output logic [63:0] d);
    logic [31:0] lo;
    logic [31:0] hi;
    rd(window(k, res_addr, 0), lo);
    rd(window(k, res_addr, 1), hi);
    d = {hi, lo};
  endtask

  task automatic read_results(input int k, input int branch, output logic [63:0] w [8]);
    for (int i = 0; i < 8; i++) rd64(k, 8 * branch + i, w[i]);
  endtask

  task automatic wait_core(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  // ------------------------------------------------------------------
  // Reset and bench state

  function automatic void clear_triggers();
    for (int r = 0; r < RX; r++) begin
      trig_count[r] = 0;
      trig_after_reset[r] = 0;
      capture_guard[r] = 0;
    end
    trig_total = 0;
    last_trig_rx = -1;
    pin_last_rx = -1;
  endfunction

  function automatic void shadow_defaults();
    settle_val = 64;
    stagger_val = 0;
    for (int b = 0; b < 8; b++) nbr_table[b] = nbr_reset(b);
  endfunction

  task automatic reset_all();
    monitor_on = 1'b0;
    port_check = 1'b0;
    rst_core_n <= 1'b0;
    rst_reg_n <= 1'b0;
    for (int r = 0; r < RX; r++) begin
      mode[r] = OFF;
      pattern[r] = 0;
      spacing[r] = 2;
      lead[r] = 0;
      lag[r] = 0;
      obs_due[r] = '0;
      source[r] = r;
      gap[r] = 0;
      k_obs[r] = 0;
      k_ref[r] = 0;
      ref_pending[r] = 1'b0;
      obs_total[r] = 0;
      case_state[r] = C_DONE;
      case_idx[r] = 0;
      case_wait[r] = 0;
      case_first_cyc[r] = 0;
      sel_change_cyc[r] = -1;
      sel_prev[r] = -1;
    end
    clear_triggers();
    shadow_defaults();
    repeat (12) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    wait_core(80);
    for (int r = 0; r < RX; r++) begin
      sel_prev[r] = int'(fbrx_sel[3*r +: 3]);
      sel_change_cyc[r] = -1;
    end
    monitor_on = 1'b1;
    port_check = 1'b1;
  endtask

  // Start generated streams on a receiver
  function automatic void start_gen(input int r, input int kind, input int space, input int obs_lead);
    pattern[r] = kind;
    spacing[r] = space;
    lead[r] = obs_lead;
    lag[r] = 0;
    obs_due[r] = '0;
    gap[r] = 0;
    ref_pending[r] = 1'b0;
    mode[r] = GEN;
  endfunction

  // Start gaps of 2 and 3 clocks on the reference, each observation two clocks after its reference
  function automatic void start_uneven(input int r, input int late);
    start_gen(r, 3, 2, 0);
    lag[r] = 2;
    gap[r] = late;
  endfunction

  // ------------------------------------------------------------------
  // Reference model of passes 1 and 3 for generated captures

  longint cap_yi [N];
  longint cap_yq [N];
  longint cap_xi [4][N];
  longint cap_xq [4][N];
  longint lag_metric [65];
  longint coef_i [4];
  longint coef_q [4];
  int     mdl_l0;
  int     mdl_frac;
  bit     mdl_no_interp;
  longint mdl_peak;
  longint mdl_obs_energy;
  longint mdl_res_energy;
  logic [63:0] mdl_capture [512];

  function automatic longint obs_energy_at(input int r, input int k0, input int l0);
    longint e;
    logic [23:0] v;
    int lo;
    int hi;
    lo = (l0 > 0) ? l0 : 0;
    hi = (l0 < 0) ? N - 1 + l0 : N - 1;
    e = 0;
    for (int n = lo; n <= hi; n++) begin
      v = hist_y[r][(k0 + n) & (HIST - 1)];
      e += sx12(v[11:0]) * sx12(v[11:0]) + sx12(v[23:12]) * sx12(v[23:12]);
    end
    return e;
  endfunction

  function automatic void load_capture(input int r, input int k0, input int kr0, input int branch,
                                       input logic [8:0] nbr);
    int stream [4];
    logic [23:0] v;
    logic [31:0] t;
    stream[0] = branch;
    stream[1] = int'(nbr[2:0]);
    stream[2] = int'(nbr[5:3]);
    stream[3] = int'(nbr[8:6]);
    for (int n = 0; n < N; n++) begin
      v = hist_y[r][(k0 + n) & (HIST - 1)];
      cap_yi[n] = sx12(v[11:0]);
      cap_yq[n] = sx12(v[23:12]);
    end
    for (int s = 0; s < 4; s++)
      for (int m = 0; m < N; m++) begin
        t = tap(source[r], stream[s], kr0 + m);
        cap_xi[s][m] = sx16(t[15:0]);
        cap_xq[s][m] = sx16(t[31:16]);
      end
  endfunction

  function automatic void model_pass1();
    longint ci;
    longint cq;
    longint a;
    longint b;
    longint c;
    longint den;
    longint q;
    int lo;
    int hi;
    for (int l = -32; l <= 32; l++) begin
      ci = 0;
      cq = 0;
      lo = (l > 0) ? l : 0;
      hi = (l < 0) ? N - 1 + l : N - 1;
      for (int n = lo; n <= hi; n++) begin
        ci += cap_yi[n] * cap_xi[0][n - l] + cap_yq[n] * cap_xq[0][n - l];
        cq += cap_yq[n] * cap_xi[0][n - l] - cap_yi[n] * cap_xq[0][n - l];
      end
      ci = ci >>> 14;
      cq = cq >>> 14;
      lag_metric[l + 32] = ci * ci + cq * cq;
    end
    mdl_l0 = -32;
    for (int l = -31; l <= 32; l++)
      if (lag_metric[l + 32] > lag_metric[mdl_l0 + 32]) mdl_l0 = l;
    mdl_peak = lag_metric[mdl_l0 + 32];
    mdl_frac = 0;
    mdl_no_interp = 1'b1;
    if (mdl_l0 > -32 && mdl_l0 < 32) begin
      a = lag_metric[mdl_l0 + 31];
      b = lag_metric[mdl_l0 + 32];
      c = lag_metric[mdl_l0 + 33];
      den = 2 * b - a - c;
      if (den != 0) begin
        q = (128 * ((a > c) ? a - c : c - a)) / den;
        mdl_frac = (a > c) ? -int'(q) : int'(q);
        mdl_no_interp = 1'b0;
      end
    end
    mdl_obs_energy = 0;
    for (int n = 0; n < N; n++)
      if (n - mdl_l0 >= 0 && n - mdl_l0 < N)
        mdl_obs_energy += cap_yi[n] * cap_yi[n] + cap_yq[n] * cap_yq[n];
  endfunction

  // Residual and cleaned capture for the coefficients in coef_i/coef_q
  function automatic void model_pass3();
    longint ni;
    longint nq;
    longint ai;
    longint aq;
    longint wi;
    longint wq;
    longint ei;
    longint eq;
    int m;
    logic [23:0] packed_w [2];
    mdl_res_energy = 0;
    for (int n = 0; n < N; n++) begin
      m = n - mdl_l0;
      wi = cap_yi[n];
      wq = cap_yq[n];
      if (m >= 0 && m < N) begin
        ni = 0;
        nq = 0;
        for (int s = 1; s < 4; s++) begin
          ni += coef_i[s] * cap_xi[s][m] - coef_q[s] * cap_xq[s][m];
          nq += coef_i[s] * cap_xq[s][m] + coef_q[s] * cap_xi[s][m];
        end
        ai = ni + coef_i[0] * cap_xi[0][m] - coef_q[0] * cap_xq[0][m];
        aq = nq + coef_i[0] * cap_xq[0][m] + coef_q[0] * cap_xi[0][m];
        wi = sat(cap_yi[n] - ((ni + 8192) >>> 14), 12);
        wq = sat(cap_yq[n] - ((nq + 8192) >>> 14), 12);
        ei = cap_yi[n] - ((ai + 8192) >>> 14);
        eq = cap_yq[n] - ((aq + 8192) >>> 14);
        mdl_res_energy += ei * ei + eq * eq;
      end
      packed_w[n % 2] = {wq[11:0], wi[11:0]};
      if (n % 2 == 1) mdl_capture[n / 2] = {16'h0, packed_w[1], packed_w[0]};
    end
  endfunction

  // ------------------------------------------------------------------
  // Exact model of pass 2 and the solver for generated captures

  longint sol_in_i [14];
  longint sol_in_q [14];
  logic [15:0] mdl_coef_i [4];
  logic [15:0] mdl_coef_q [4];
  bit     mdl_not_pd;
  bit     mdl_coef_sat;

  // Upper pairs of A in transfer order
  int pair_j [10] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
  int pair_k [10] = '{0, 1, 2, 3, 1, 2, 3, 2, 3, 3};

  // Loop bounds held in variables keep the solver loops rolled up in the build
  int streams = 4;
  int pairs = 10;

  function automatic longint clip32(input longint v);
    if (v > 64'sh7fff_ffff) return 64'sh7fff_ffff;
    if (v < -64'sh8000_0000) return -64'sh8000_0000;
    return v;
  endfunction

  function automatic int bitlen(input longint v);
    int n;
    n = 0;
    while (v > 0) begin
      v = v >>> 1;
      n++;
    end
    return n;
  endfunction

  function automatic longint shift32(input longint v, input int t);
    if (t >= 0) return clip32(v <<< t);
    return clip32(v >>> (-t));
  endfunction

  // sat32((a * b) >>> f) on each part. Generated captures keep every
  // operand pair well inside 63 bits, so longint products are exact.
  function automatic void mulf(input longint ar, input longint ai, input longint br, input longint bi,
                               input int f, output longint yr, output longint yi);
    yr = clip32((ar * br - ai * bi) >>> f);
    yi = clip32((ar * bi + ai * br) >>> f);
  endfunction

  function automatic void model_pass2();
    longint acc_i [14];
    longint acc_q [14];
    longint xi [4];
    longint xq [4];
    int m;
    for (int w = 0; w < pairs + streams; w++) begin
      acc_i[w] = 0;
      acc_q[w] = 0;
    end
    for (int n = 0; n < N; n++) begin
      m = n - mdl_l0;
      if (m < 0 || m >= N) continue;
      for (int s = 0; s < streams; s++) begin
        xi[s] = cap_xi[s][m];
        xq[s] = cap_xq[s][m];
      end
      for (int w = 0; w < pairs; w++) begin
        acc_i[w] += (xi[pair_j[w]] * xi[pair_k[w]] + xq[pair_j[w]] * xq[pair_k[w]]) >>> 3;
        acc_q[w] += (xi[pair_j[w]] * xq[pair_k[w]] - xq[pair_j[w]] * xi[pair_k[w]]) >>> 3;
      end
      for (int s = 0; s < streams; s++) begin
        acc_i[pairs + s] += xi[s] * cap_yi[n] + xq[s] * cap_yq[n];
        acc_q[pairs + s] += xi[s] * cap_yq[n] - xq[s] * cap_yi[n];
      end
    end
    for (int w = 0; w < pairs + streams; w++) begin
      sol_in_i[w] = clip32(acc_i[w] >>> ((w < pairs) ? 7 : 6));
      sol_in_q[w] = clip32(acc_q[w] >>> ((w < pairs) ? 7 : 6));
    end
  endfunction

  function automatic void model_solve();
    longint ar [4][4];
    longint ai [4][4];
    longint pr [4];
    longint pi [4];
    longint lr [4][4];
    longint li [4][4];
    longint d [4];
    longint recip [4];
    int     e [4];
    longint zr [4];
    longint zi [4];
    longint ur [4];
    longint ui [4];
    longint largest;
    longint total;
    longint sum_r;
    longint sum_i;
    longint hr;
    longint hq;
    longint vr;
    longint vq;
    int scale;

    mdl_not_pd = 1'b1;
    mdl_coef_sat = 1'b0;
    for (int s = 0; s < streams; s++) begin
      mdl_coef_i[s] = '0;
      mdl_coef_q[s] = '0;
    end

    // Scale
    largest = sol_in_i[0];
    for (int w = 0; w < pairs; w++)
      if (pair_j[w] == pair_k[w] && sol_in_i[w] > largest) largest = sol_in_i[w];
    if (largest <= 0) return;
    scale = 30 - bitlen(largest);
    for (int w = 0; w < pairs; w++) begin
      ar[pair_j[w]][pair_k[w]] = shift32(sol_in_i[w], scale);
      ai[pair_j[w]][pair_k[w]] = shift32(sol_in_q[w], scale);
    end
    for (int s = 0; s < streams; s++) begin
      pr[s] = shift32(sol_in_i[pairs + s], scale - 6);
      pi[s] = shift32(sol_in_q[pairs + s], scale - 6);
    end

    // Factor
    for (int j = 0; j < streams; j++) begin
      total = 0;
      for (int k = 0; k < j; k++)
        total += clip32((clip32((lr[j][k] * lr[j][k] + li[j][k] * li[j][k]) >>> 16) * d[k]) >>> 16);
      d[j] = clip32(ar[j][j] - total);
      if (d[j] < 8192) return;
      e[j] = 31 - bitlen(d[j]);
      recip[j] = (longint'(1) <<< 61) / (d[j] <<< e[j]);
      if (recip[j] > 64'sh7fff_ffff) recip[j] = 64'sh7fff_ffff;
      for (int i = j + 1; i < streams; i++) begin
        sum_r = 0;
        sum_i = 0;
        for (int k = 0; k < j; k++) begin
          mulf(lr[i][k], li[i][k], lr[j][k], -li[j][k], 16, hr, hq);
          mulf(hr, hq, d[k], 0, 16, vr, vq);
          sum_r += vr;
          sum_i += vq;
        end
        mulf(clip32(ar[j][i] - sum_r), clip32(-ai[j][i] - sum_i), recip[j], 0, 45 - e[j], lr[i][j], li[i][j]);
      end
    end

    // Forward
    for (int i = 0; i < streams; i++) begin
      sum_r = 0;
      sum_i = 0;
      for (int k = 0; k < i; k++) begin
        mulf(lr[i][k], li[i][k], zr[k], zi[k], 16, vr, vq);
        sum_r += vr;
        sum_i += vq;
      end
      zr[i] = clip32(pr[i] - sum_r);
      zi[i] = clip32(pi[i] - sum_i);
    end

    // Divide, then substitute back
    for (int i = 0; i < streams; i++) mulf(zr[i], zi[i], recip[i], 0, 45 - e[i], zr[i], zi[i]);
    for (int i = streams - 1; i >= 0; i--) begin
      sum_r = 0;
      sum_i = 0;
      for (int k = i + 1; k < streams; k++) begin
        mulf(lr[k][i], -li[k][i], ur[k], ui[k], 16, vr, vq);
        sum_r += vr;
        sum_i += vq;
      end
      ur[i] = clip32(zr[i] - sum_r);
      ui[i] = clip32(zi[i] - sum_i);
    end

    // Output
    mdl_not_pd = 1'b0;
    for (int s = 0; s < streams; s++) begin
      mdl_coef_i[s] = 16'(sat(ur[s], 16));
      mdl_coef_q[s] = 16'(sat(ui[s], 16));
      if (sat(ur[s], 16) != ur[s] || sat(ui[s], 16) != ui[s]) mdl_coef_sat = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Result checks for generated captures

  int     checked [RX];
  int     branch_worst = 0;
  int     branch_count = 0;
  longint cap_end_cyc [RX][MAXTRIG];
  int     cap_k0 [RX][MAXTRIG];
  int     cap_offset [RX][MAXTRIG];
  int     cap_delay [RX][MAXTRIG];

  function automatic int expected_seq(input int r, input int i);
    int n;
    n = 0;
    for (int j = 0; j <= i; j++)
      if (trig_sel[r][j] == trig_sel[r][i]) n++;
    return n & 255;
  endfunction

  function automatic real db(input longint num, input longint den);
    if (num <= 0) return -200.0;
    if (den <= 0) return 200.0;
    return 10.0 * $log10(real'(num) / real'(den));
  endfunction

  task automatic check_gen_result(input int r, input int i);
    logic [63:0] w [8];
    int sel;
    int l0;
    int k0;
    int kr0;
    int first;
    int hits;
    int delay;
    int offset;
    int want_delay;
    int worst_coef;
    int err;
    logic [31:0] truth;
    longint figure;
    longint cap_last_cyc;
    int starts [$];
    string tag;

    sel = trig_sel[r][i];
    tag = $sformatf("rx %0d branch %0d (trigger %0d)", r, sel, i);
    read_results(r, sel, w);
    l0 = int'($signed(w[0][39:32]));

    // Find the sample at the pins that became y[0]
    first = trig_k[r][i];
    hits = 0;
    k0 = -1;
    for (int c = first - 2; c <= first + 3; c++) begin
      if (c < 0) continue;
      if (c + N > k_obs[r] || k_obs[r] - c > HIST) continue;
      if (obs_energy_at(r, c, l0) == longint'(w[6][55:0])) starts.push_back(c);
    end
    hits = starts.size();

    if (hits == 0) begin
      fail($sformatf("%s: observation energy %0d hits no capture start near sample %0d (L0 %0d)",
                     tag, w[6][55:0], first, l0));
      return;
    end

    // Small observations can give one energy at several starts, so run the
    // whole model on each and take the first that gives every results word
    k0 = starts[0];
    if (hits > 1) begin
      foreach (starts[j]) begin
        load_capture(r, starts[j], hist_refk[r][starts[j] & (HIST - 1)], sel, trig_nbr[r][i]);
        model_pass1();
        model_pass2();
        model_solve();
        for (int s = 0; s < 4; s++) begin
          coef_i[s] = sx16(w[1 + s][15:0]);
          coef_q[s] = sx16(w[1 + s][31:16]);
        end
        model_pass3();
        if (mdl_l0 == l0 && mdl_peak == longint'(w[7][48:0]) && mdl_res_energy == longint'(w[5][55:0]) &&
            w[1][31:0] == {mdl_coef_q[0], mdl_coef_i[0]} && w[2][31:0] == {mdl_coef_q[1], mdl_coef_i[1]} &&
            w[3][31:0] == {mdl_coef_q[2], mdl_coef_i[2]} && w[4][31:0] == {mdl_coef_q[3], mdl_coef_i[3]}) begin
          k0 = starts[j];
          break;
        end
      end
      $display("  note: %s hits %0d capture starts, taking sample %0d", tag, hits, k0);
    end
    cap_k0[r][i] = k0;
    cap_end_cyc[r][i] = longint'(hist_cyc[r][(k0 + N - 1) & (HIST - 1)]);
    kr0 = hist_refk[r][k0 & (HIST - 1)];
    offset = k0 - kr0;

    // The switch moves on as soon as the later stream's last sample is written
    cap_last_cyc = cap_end_cyc[r][i];
    if (longint'(hist_ref_cyc[r][(kr0 + N - 1) & (HIST - 1)]) > cap_last_cyc)
      cap_last_cyc = longint'(hist_ref_cyc[r][(kr0 + N - 1) & (HIST - 1)]);
    if (move_cyc[r][i] >= 0) begin
      if (move_cyc[r][i] - cap_last_cyc != MOVE_LATENCY)
        fail($sformatf("%s: fbrx_sel moved %0d cycles after the last capture sample, expected %0d",
                       tag, move_cyc[r][i] - cap_last_cyc, MOVE_LATENCY));
    end else if (i + 1 < trig_count[r] && trig_sel[r][i + 1] != sel) begin
      fail($sformatf("%s: fbrx_sel never moved to branch %0d", tag, trig_sel[r][i + 1]));
    end

    // Exact model of the passes and the solver
    load_capture(r, k0, kr0, sel, trig_nbr[r][i]);
    model_pass1();
    model_pass2();
    model_solve();
    for (int s = 0; s < 4; s++) begin
      coef_i[s] = sx16(w[1 + s][15:0]);
      coef_q[s] = sx16(w[1 + s][31:16]);
      if (w[1 + s][31:0] != {mdl_coef_q[s], mdl_coef_i[s]})
        fail($sformatf("%s: c_%0d is (%0d, %0d), model (%0d, %0d)", tag, s, coef_i[s], coef_q[s],
                       sx16(mdl_coef_i[s]), sx16(mdl_coef_q[s])));
    end
    if (w[0][49] != mdl_not_pd || w[0][50] != mdl_coef_sat)
      fail($sformatf("%s: NOT_PD %0b COEF_SAT %0b, model %0b %0b", tag, w[0][49], w[0][50],
                     mdl_not_pd, mdl_coef_sat));
    model_pass3();
    delay = 256 * (mdl_l0 + offset) + mdl_frac;
    cap_offset[r][i] = offset;
    cap_delay[r][i] = int'($signed(w[0][31:0]));

    if (l0 != mdl_l0) fail($sformatf("%s: L0 %0d, model %0d", tag, l0, mdl_l0));
    if ($signed(w[0][31:0]) != delay)
      fail($sformatf("%s: delay %0d, model %0d", tag, $signed(w[0][31:0]), delay));
    if (w[0][47:40] != 8'(expected_seq(r, i)))
      fail($sformatf("%s: sequence number %0d, expected %0d", tag, w[0][47:40], expected_seq(r, i)));
    if (w[0][48] != mdl_no_interp)
      fail($sformatf("%s: NO_INTERP %0b, model %0b", tag, w[0][48], mdl_no_interp));
    if (w[0][50:49] != 2'b00)
      fail($sformatf("%s: NOT_PD %0b COEF_SAT %0b on a well-conditioned capture", tag, w[0][49], w[0][50]));
    if (w[0][63:51] != 0) fail($sformatf("%s: word 0 unused bits 0x%0h", tag, w[0][63:51]));
    for (int s = 1; s <= 4; s++)
      if (w[s][63:32] != 0) fail($sformatf("%s: word %0d upper bits 0x%08h", tag, s, w[s][63:32]));
    if (w[5][63:56] != 0 || w[6][63:56] != 0 || w[7][63:49] != 0)
      fail($sformatf("%s: unused bits set in words 5 to 7", tag));
    if (longint'(w[5][55:0]) != mdl_res_energy)
      fail($sformatf("%s: residual energy %0d, model %0d", tag, w[5][55:0], mdl_res_energy));
    if (longint'(w[7][48:0]) != mdl_peak)
      fail($sformatf("%s: peak metric %0d, model %0d", tag, w[7][48:0], mdl_peak));

    // Stimulus truth
    worst_coef = 0;
    want_delay = 256 * delay_true[source[r]];
    if (delay - want_delay > 32 || want_delay - delay > 32)
      fail($sformatf("%s: delay %0d, true delay %0d (1/256 sample)", tag, delay, want_delay));
    for (int s = 0; s < 4; s++) begin
      truth = coef_true(source[r], sel, s);
      err = int'(coef_i[s] - sx16(truth[15:0]));
      if (err < 0) err = -err;
      if (err > worst_coef) worst_coef = err;
      err = int'(coef_q[s] - sx16(truth[31:16]));
      if (err < 0) err = -err;
      if (err > worst_coef) worst_coef = err;
    end
    if (worst_coef > COEF_TOL)
      fail($sformatf("%s: coefficient off its true value by %0d LSB (limit %0d)", tag, worst_coef, COEF_TOL));
    if (coupling_shift[source[r]] == 0 && mdl_res_energy * 10000 >= mdl_obs_energy)
      fail($sformatf("%s: residual %0.1f dB of the observation, limit -40 dB",
                     tag, db(mdl_res_energy, mdl_obs_energy)));

    // Branch time at the ports
    figure = -1;
    if (i + 1 < trig_count[r]) begin
      figure = trig_cyc[r][i + 1] - cap_end_cyc[r][i] - SCHED_LATENCY;
      branch_count++;
      if (figure > branch_worst) branch_worst = int'(figure);
    end
    $display("  checked %s: delay %0d L0 %0d coef error %0d residual %0.1f dB branch %0d cycles",
             tag, delay, l0, worst_coef, db(mdl_res_energy, mdl_obs_energy), figure);
  endtask

  // Compare the worst branch with the limit of the MAC array
  function automatic void check_branch_limit();
    if (BRANCH_LIMIT == 0)
      fail($sformatf("no branch time limit for %0d MAC units", MAC_UNITS));
    else if (branch_worst > BRANCH_LIMIT)
      fail($sformatf("branch took %0d cycles, limit %0d at %0d MAC units", branch_worst, BRANCH_LIMIT, MAC_UNITS));
    else
      $display("branch time within %0d cycles at %0d MAC units", BRANCH_LIMIT, MAC_UNITS);
  endfunction

  // Check captures as results appear, until each receiver has want[r] checked
  task automatic run_checks(input int want [RX], input longint limit);
    longint next_poll [RX];
    logic [31:0] hi;
    bit pending;
    int i;
    for (int r = 0; r < RX; r++) next_poll[r] = 0;
    forever begin
      pending = 1'b0;
      for (int r = 0; r < RX; r++) begin
        while (checked[r] < want[r] && checked[r] + 1 < trig_count[r]) begin
          check_gen_result(r, checked[r]);
          checked[r]++;
        end
        if (checked[r] < want[r]) begin
          pending = 1'b1;
          i = checked[r];
          if (i < trig_count[r] && cyc >= next_poll[r]) begin
            rd(window(r, 8 * trig_sel[r][i], 1), hi);
            if (hi[15:8] == 8'(expected_seq(r, i)) && checked[r] + 1 >= trig_count[r]) begin
              check_gen_result(r, i);
              checked[r]++;
            end else begin
              next_poll[r] = cyc + 1500;
            end
          end
        end
      end
      if (!pending) break;
      if (cyc > limit) begin
        for (int r = 0; r < RX; r++)
          if (checked[r] < want[r])
            fail($sformatf("rx %0d: %0d of %0d results by cycle %0d (%0d triggers)",
                           r, checked[r], want[r], limit, trig_count[r]));
        break;
      end
      wait_core(40);
    end
  endtask

  // ------------------------------------------------------------------
  // Workload: eight receivers, one START write, common strobes

  task automatic test_workload();
    int mask;
    int branches;
    int want [RX];
    logic [31:0] status;
    mask = 'h85;
    void'($value$plusargs("mask=%h", mask));
    branches = $countones(mask[7:0]);
    $display("workload: all receivers, spacing 2, sweep mask 0x%02h", mask);
    reset_all();
    for (int r = 0; r < RX; r++) start_gen(r, 0, 2, 0);
    wr(A_MASK, 32'(mask));
    wait_core(100);
    wr(A_START, 32'hFF);
    rd(A_STATUS, status);
    if (status[7:0] != 8'hFF) fail($sformatf("STATUS 0x%08h right after START of every receiver", status));
    for (int r = 0; r < RX; r++) want[r] = branches;
    run_checks(want, 60000 * branches);

    // Receivers ready together go in index order
    for (int r = 1; r < RX; r++)
      if (trig_count[r] > 0 && trig_count[r - 1] > 0 && trig_cyc[r][0] <= trig_cyc[r - 1][0])
        fail($sformatf("first trigger of rx %0d at cycle %0d, not after rx %0d at %0d",
                       r, trig_cyc[r][0], r - 1, trig_cyc[r - 1][0]));

    // Each sweep visits the mask in order
    for (int r = 0; r < RX; r++) begin
      int b;
      b = 0;
      if (trig_count[r] != branches)
        fail($sformatf("rx %0d: %0d triggers for %0d branches", r, trig_count[r], branches));
      for (int i = 0; i < trig_count[r] && i < branches; i++) begin
        while (!mask[b]) b++;
        if (trig_sel[r][i] != b)
          fail($sformatf("rx %0d: trigger %0d on branch %0d, expected %0d", r, i, trig_sel[r][i], b));
        b++;
      end
    end
    wait_core(200);
    rd(A_STATUS, status);
    if (status[7:0] != 0 || status[23:16] != 0)
      fail($sformatf("STATUS 0x%08h after every sweep ended", status));
    $display("closest triggers: %0d samples", min_spacing);
    if (branch_count == 0) fail("no branch time was measured");
    $display("worst of %0d branches: %0d cycles", branch_count, branch_worst);
    $display("FIGURE branch_cycles %0d", branch_worst);
    check_branch_limit();
  endtask

  // ------------------------------------------------------------------
  // Strobe spacings and phases, one slow receiver timed

  task automatic test_spacing();
    int want [RX];
    $display("spacing: receivers at spacings 3, 2, 2/3, 4, 5, 2 led, 6 led, random 2 to 5");
    reset_all();
    start_gen(0, 0, 3, 0);
    start_gen(1, 0, 2, 0);
    start_gen(2, 1, 3, 0);
    start_gen(3, 0, 4, 0);
    start_gen(4, 0, 5, 0);
    start_gen(5, 0, 2, 1);
    start_gen(6, 0, 6, 1);
    start_gen(7, 2, 5, 0);
    wr(A_MASK, 32'h12);
    wr(A_HOLD, 32'hFE);
    wr(A_STAGGER, 32'd20);
    stagger_floor = 20;
    wr(A_NBR + 1, {23'h0, 3'd0, 3'd6, 3'd3});
    wr(A_SETTLE, 32'd90);
    wait_core(100);
    wr(A_START, 32'hFF);
    for (int r = 0; r < RX; r++) want[r] = 1;
    run_checks(want, 80000);

    // Time the slow receiver to its second trigger
    while (trig_count[0] < 2 && cyc < 80000) wait_core(100);
    if (trig_count[0] < 2) begin
      fail("rx 0 never reached its second branch");
    end else begin
      branch_worst = int'(trig_cyc[0][1] - cap_end_cyc[0][0] - SCHED_LATENCY);
      $display("FIGURE branch_cycles_slow %0d", branch_worst);
      if (BRANCH_EXACT == 0)
        fail($sformatf("no branch time recorded for %0d MAC units", MAC_UNITS));
      else if (branch_worst != BRANCH_EXACT)
        fail($sformatf("rx 0 branch took %0d cycles, the schedule gives %0d", branch_worst, BRANCH_EXACT));
      else
        $display("rx 0 branch time equals the schedule's %0d cycles", BRANCH_EXACT);
    end
    for (int r = 1; r < RX; r++)
      if (trig_count[r] != 1) fail($sformatf("held rx %0d has %0d triggers", r, trig_count[r]));
    $display("closest triggers: %0d samples (STAGGER 20)", min_spacing);
  endtask

  // ------------------------------------------------------------------
  // Cleaned and abandoned captures

  logic [63:0] clean_model [RX][512];

  // Capture words that show each address bit both set and clear
  int clean_words [10] = '{1, 2, 4, 8, 16, 32, 64, 128, 256, 511};

  function automatic logic [63:0] raw_word(input int r, input int k0, input int i);
    logic [23:0] lo;
    logic [23:0] hi;
    lo = hist_y[r][(k0 + 2 * i) & (HIST - 1)];
    hi = hist_y[r][(k0 + 2 * i + 1) & (HIST - 1)];
    return {16'h0, hi, lo};
  endfunction

  // Model the cleaned buffer of capture i and compare a word for each address bit
  task automatic check_clean(input int r, input int i);
    logic [63:0] w [8];
    logic [63:0] word;
    int sel;
    int k0;
    int bad;
    sel = trig_sel[r][i];
    k0 = cap_k0[r][i];
    read_results(r, sel, w);
    load_capture(r, k0, hist_refk[r][k0 & (HIST - 1)], sel, trig_nbr[r][i]);
    model_pass1();
    for (int s = 0; s < 4; s++) begin
      coef_i[s] = sx16(w[1 + s][15:0]);
      coef_q[s] = sx16(w[1 + s][31:16]);
    end
    model_pass3();
    for (int j = 0; j < 512; j++) clean_model[r][j] = mdl_capture[j];
    bad = 0;
    foreach (clean_words[j]) begin
      rd64(r, 512 + clean_words[j], word);
      if (word !== clean_model[r][clean_words[j]]) begin
        bad++;
        fail($sformatf("rx %0d cleaned capture word %0d is %016h, model %016h", r, clean_words[j], word,
                       clean_model[r][clean_words[j]]));
      end
    end
    if (bad == 0) $display("  rx %0d: %0d cleaned capture words match the model", r, $size(clean_words));
  endtask

  // Start a capture of rx r and cut it by a core reset while it holds an odd
  // number of samples, at least target. The reset goes low two clocks after a
  // sample, which at one sample in six clocks keeps the cut clear of both
  // neighboring samples.
  task automatic abandon_capture(input int r, input int target);
    logic [63:0] word;
    logic [63:0] want;
    int prior;
    int k0;
    int m;
    int h;
    int bad;
    int index [4];
    prior = trig_count[r];
    wr(A_MASK, 32'h1 << 3);
    wr(A_START, 32'h1 << r);
    for (int t = 0; t < 5000 && trig_count[r] == prior; t += 10) wait_core(10);
    if (trig_count[r] == prior) begin
      fail($sformatf("rx %0d never triggered for the abandoned capture", r));
      return;
    end

    // The capture starts at the first sample at the pins in the trigger cycle or later
    k0 = trig_k[r][prior];
    while (k0 > 0 && hist_cyc[r][(k0 - 1) & (HIST - 1)] >= trig_cyc[r][prior]) k0--;

    for (int t = 0; t < 20000; t++) begin
      @(negedge clk_core);
      m = k_obs[r] - k0;
      if (m >= target && m % 2 == 1 && cyc == longint'(hist_cyc[r][(k_obs[r] - 1) & (HIST - 1)]) + 2) break;
    end
    if (m < target) begin
      fail($sformatf("rx %0d: only %0d capture samples after 20000 cycles", r, m));
      return;
    end
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    wait_core(8);
    rst_core_n <= 1'b1;
    wait_core(60);
    shadow_defaults();

    // Complete words hold the new samples, the word with one sample keeps its old contents
    h = (m - 1) / 2;
    index = '{0, h - 1, h, h + 1};
    bad = 0;
    foreach (index[j]) begin
      want = (index[j] < h) ? raw_word(r, k0, index[j]) : clean_model[r][index[j]];
      rd64(r, 512 + index[j], word);
      if (word !== want) begin
        bad++;
        fail($sformatf("rx %0d capture cut after %0d samples: word %0d is %016h, expected %016h (%s)", r, m,
                       index[j], word, want, (index[j] < h) ? "new samples" : "kept from the last pass 3"));
      end
    end
    if (bad == 0)
      $display("  rx %0d: capture cut after %0d samples, words 0 and %0d new, %0d and %0d kept", r, m, h - 1, h, h + 1);
  endtask

  // ------------------------------------------------------------------
  // Uneven strobes: one stimulus, captures from both origins

  task automatic test_uneven();
    int want [RX];
    int origin_with;
    int origin_after;
    logic [31:0] status;
    $display("uneven: one stimulus on every receiver, odd ones a clock later, strobe gaps of 2 and 3 clocks, observation 2 clocks after its reference");
    reset_all();

    // Set a delay of one sample, so L0 is 1 or 2 and both ends of the capture
    // lie inside the window that pass 3 cleans
    delay_true[0] = 1;
    for (int r = 0; r < RX; r++) begin
      source[r] = 0;
      start_uneven(r, r % 2);
    end
    exact_spacing = 1'b1;
    stagger_floor = 0;
    wr(A_MASK, 32'h1 << 3);
    wait_core(100);

    // Two sweeps of branch 3 on every receiver. The odd receivers run a clock
    // behind, and an even or odd trigger spacing moves the origins between them.
    for (int sweep = 1; sweep <= 2; sweep++) begin
      wr(A_STAGGER, 32'(sweep - 1));
      wr(A_START, 32'hFF);
      for (int r = 0; r < RX; r++) want[r] = sweep;
      run_checks(want, 100000 * sweep);
      wait_core(200);
      rd(A_STATUS, status);
      if (status[7:0] != 0) fail($sformatf("STATUS 0x%08h after sweep %0d", status, sweep));
    end
    for (int r = 0; r < RX; r++)
      if (trig_count[r] != 2) fail($sformatf("rx %0d: %0d triggers for two sweeps", r, trig_count[r]));

    // Both origins must give the true delay word
    origin_with = 0;
    origin_after = 0;
    for (int r = 0; r < RX; r++)
      for (int i = 0; i < 2 && i < checked[r]; i++) begin
        if (cap_offset[r][i] == -1) origin_with++;
        else if (cap_offset[r][i] == 0) origin_after++;
        else fail($sformatf("rx %0d capture %0d: offset %0d, expected -1 or 0", r, i, cap_offset[r][i]));
        $display("  rx %0d capture %0d: offset %0d, delay %0d", r, i, cap_offset[r][i], cap_delay[r][i]);
        if (cap_delay[r][i] != 256 * delay_true[0])
          fail($sformatf("rx %0d capture %0d (offset %0d): delay %0d, true delay %0d", r, i, cap_offset[r][i],
                         cap_delay[r][i], 256 * delay_true[0]));
      end
    $display("  %0d captures start on an observation sample with a reference in its cycle (offset -1), %0d on one after it (offset 0)",
             origin_with, origin_after);
    if (origin_with == 0 || origin_after == 0) fail("the captures did not start at both origins");
    $display("closest triggers: %0d samples at the pins (STAGGER 0 and 1)", pin_closest);

    // Cleaned captures of the second sweep
    for (int r = 0; r < RX; r++) check_clean(r, 1);

    // Abandoned captures, at one sample in six clocks on every receiver
    for (int r = 0; r < RX; r++) begin
      pattern[r] = 0;
      spacing[r] = 6;
    end
    for (int r = 0; r < RX; r++) abandon_capture(r, 21 + 34 * r);
  endtask

  // ------------------------------------------------------------------
  // Strobes through the resets: both sample counters count from one pin cycle

  // Release rst_core_n at a clk_core edge of the given cycle parity
  task automatic release_core(input int parity);
    @(posedge clk_core);
    while (int'(cyc % 2) != parity) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  // One sweep of one branch on every receiver, then every delay word must be 0
  task automatic strobe_sweep(input string what, input int branch);
    int want [RX];
    logic [31:0] status;
    clear_triggers();
    for (int r = 0; r < RX; r++) begin
      checked[r] = 0;
      want[r] = 1;
    end
    wr(A_SETTLE, 32'd0);
    wr(A_MASK, 32'h1 << branch);
    wr(A_START, 32'hFF);
    run_checks(want, cyc + 2 * BRANCH_WAIT);
    for (int r = 0; r < RX; r++) begin
      if (checked[r] < 1) continue;
      $display("  %s: rx %0d (strobes on %s cycles) branch %0d delay %0d", what, r, (r % 2 == 0) ? "even" : "odd",
               branch, cap_delay[r][0]);
      if (cap_delay[r][0] != 0)
        fail($sformatf("%s: rx %0d (strobes on %s cycles): delay word %0d, expected 0", what, r,
                       (r % 2 == 0) ? "even" : "odd", cap_delay[r][0]));
    end
    wait_core(200);
    rd(A_STATUS, status);
    if (status[7:0] != 0) fail($sformatf("%s: STATUS 0x%08h after the sweep", what, status));
  endtask

  task automatic test_reset_strobe();
    $display("reset_strobe: both strobes in one cycle, one sample in two clocks, running through the power-up reset and a core reset");

    // Streams from the first clock, before the power-up reset ends: the
    // observation in the cycle of its reference and of the same index, no
    // delay; the even receivers strobe on even cycles, the odd ones on odd
    // cycles, so each release falls on both strobe phases
    for (int r = 0; r < RX; r++) begin
      delay_true[r] = 0;
      start_gen(r, 0, 2, 0);
      gap[r] = r % 2;
    end
    stagger_floor = 0;

    // Power-up reset, released on an even cycle
    repeat (12) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    release_core(0);
    wait_core(80);
    for (int r = 0; r < RX; r++) begin
      sel_prev[r] = int'(fbrx_sel[3*r +: 3]);
      sel_change_cyc[r] = -1;
    end
    monitor_on = 1'b1;
    port_check = 1'b1;
    strobe_sweep("power-up reset", 1);

    // Core reset of 7 cycles, released on an odd cycle
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (7) @(posedge clk_core);
    release_core(1);
    shadow_defaults();
    wait_core(80);
    strobe_sweep("core reset of 7 cycles, released on an odd cycle", 4);
  endtask

  // ------------------------------------------------------------------
  // Strobe rate change after the triggers: spacing in samples, branch time

  task automatic test_rate();
    int want [RX];
    logic [31:0] status;
    $display("rate: every receiver at one sample in six clocks until its last first trigger, then one in two");
    reset_all();
    for (int r = 0; r < RX; r++) start_gen(r, 0, 6, 0);
    exact_spacing = 1'b1;
    rate_switch_after = RX;
    rate_switch_spacing = 2;
    wr(A_MASK, 32'h60);
    wr(A_STAGGER, 32'd12);
    stagger_floor = 12;
    wait_core(100);
    wr(A_START, 32'hFF);
    for (int r = 0; r < RX; r++) want[r] = 2;
    run_checks(want, 150000);

    // Every sweep ends after its two branches
    wait_core(200);
    rd(A_STATUS, status);
    if (status[7:0] != 0 || status[23:16] != 0) fail($sformatf("STATUS 0x%08h after every sweep ended", status));
    wait_core(300);
    for (int r = 0; r < RX; r++)
      if (trig_count[r] != 2) fail($sformatf("rx %0d: %0d triggers for 2 branches", r, trig_count[r]));

    $display("closest triggers: %0d samples at the pins (216 + STAGGER 12 needed)", pin_closest);
    if (branch_count != RX) fail($sformatf("%0d branch times measured, expected %0d", branch_count, RX));
    $display("worst of %0d branches: %0d cycles", branch_count, branch_worst);
    $display("FIGURE branch_cycles_rate %0d", branch_worst);
    check_branch_limit();
  endtask

  // ------------------------------------------------------------------
  // Weak coupling, small side metrics

  task automatic test_weak();
    int want [RX];
    longint a;
    longint b;
    longint c;
    $display("weak: rx 0 alone, couplings shifted right by 9, spacing 2, branches 1 and 6");
    reset_all();
    coupling_shift[0] = 9;
    start_gen(0, 0, 2, 0);
    wr(A_MASK, 32'h42);
    wait_core(100);
    wr(A_START, 32'h01);
    want = '{default: 0};
    for (int n = 1; n <= 2; n++) begin
      want[0] = n;
      run_checks(want, BRANCH_WAIT * n);
      if (checked[0] < n) break;

      // Check that the stimulus gave an interpolation on small metrics
      if (mdl_l0 <= -32 || mdl_l0 >= 32) begin
        fail($sformatf("capture %0d: L0 %0d at the edge of the search", n, mdl_l0));
        break;
      end
      a = lag_metric[mdl_l0 + 31];
      b = lag_metric[mdl_l0 + 32];
      c = lag_metric[mdl_l0 + 33];
      $display("  capture %0d: m[L0-1] %0d m[L0] %0d m[L0+1] %0d, 2b-a-c %0d, fraction %0d", n, a, b, c,
               2 * b - a - c, mdl_frac);
      if (mdl_no_interp || 2 * b - a - c > 20000)
        fail($sformatf("capture %0d: interpolation over 2b-a-c = %0d, weak coupling expected below 20000", n,
                       2 * b - a - c));
    end
    wait_core(200);
    if (trig_count[0] != 2) fail($sformatf("rx 0: %0d triggers for 2 branches", trig_count[0]));
  endtask

  // ------------------------------------------------------------------
  // Exact cases from the model

  task automatic load_case(input int r, input string name, output bit ok);
    logic [255:0] refs [CASE_LINES];
    logic [23:0]  obs [CASE_LINES];
    logic [31:0]  params [8];
    logic [63:0]  expect_words [8];
    logic [63:0]  capture [512];
    string dir;
    int fd;
    ok = 1'b0;
    dir = {"tests/cases/", name, "/"};
    foreach (params[i]) params[i] = '1;
    fd = $fopen({dir, "params.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %sparams.hex not found", name, dir));
      return;
    end
    $fclose(fd);
    $readmemh({dir, "params.hex"}, params);
    $readmemh({dir, "refs.hex"}, refs);
    $readmemh({dir, "obs.hex"}, obs);
    $readmemh({dir, "expect.hex"}, expect_words);
    if (params[7][0]) $readmemh({dir, "capture.hex"}, capture);
    if (params[0] > 7 || params[2] > CASE_LINES || params[5] < 2 || params[5] > 6 || params[6] > 1 ||
        params[3] + params[6] != params[4] || params[2] < params[4] + N + 8) begin
      fail($sformatf("case %s: parameters %p not playable", name, params));
      return;
    end
    for (int i = 0; i < CASE_LINES; i++) begin
      case_ref[r][i] = refs[i];
      case_obs[r][i] = obs[i];
    end
    for (int i = 0; i < 8; i++) begin
      case_param[r][i] = params[i];
      case_expect[r][i] = expect_words[i];
    end
    if (params[7][0])
      for (int i = 0; i < 512; i++) case_capture[r][i] = capture[i];
    case_name[r] = name;
    ok = 1'b1;
  endtask

  task automatic test_cases();
    string list;
    string names [$];
    int    leads [$];
    string item;
    int    count;
    int    branch;
    bit    ok;
    bit    done [RX];
    logic [31:0] hi;
    logic [63:0] w [8];
    logic [63:0] word;
    int    mismatches;
    int    compared;
    int    stride;
    int    same_delay;
    bit    have_delay;
    logic [31:0] first_delay;

    list = "nominal";
    void'($value$plusargs("cases=%s", list));

    // Capture words to compare: every one, or the edges and every stride-th
    stride = 1;
    void'($value$plusargs("capture_stride=%d", stride));
    if (stride < 1) stride = 1;

    // Split "name@lead,name,..." into cases, lead 2 unless given
    item = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        int slash;
        slash = -1;
        for (int j = 0; j < item.len(); j++) if (item.getc(j) == "@") slash = j;
        if (slash >= 0) begin
          names.push_back(item.substr(0, slash - 1));
          leads.push_back(item.substr(slash + 1, item.len() - 1).atoi());
        end else begin
          names.push_back(item);
          leads.push_back(2);
        end
        item = "";
      end else begin
        item = {item, string'(list.getc(i))};
      end
    end
    count = names.size();
    if (count > RX) begin
      fail("more cases than receivers");
      return;
    end

    reset_all();
    for (int r = 0; r < count; r++) begin
      load_case(r, names[r], ok);
      if (!ok) return;
      if (leads[r] < 1 || leads[r] > 3) begin
        fail($sformatf("case %s: lead %0d out of 1 to 3", names[r], leads[r]));
        return;
      end
      $display("case %s on rx %0d: branch %0d nbr 0x%03h spacing %0d phase %0d lead %0d",
               names[r], r, case_param[r][0], case_param[r][1], case_param[r][5], case_param[r][6], leads[r]);
    end

    // Hold every receiver so no sweep goes on to a branch without data
    wr(A_HOLD, 32'hFF);
    for (int r = 0; r < count; r++) begin
      branch = int'(case_param[r][0]);
      spacing[r] = int'(case_param[r][5]);
      lead[r] = leads[r];
      gap[r] = 0;
      case_idx[r] = 0;
      ref_pending[r] = 1'b0;
      case_state[r] = C_PREFIX;
      mode[r] = PLAY;
      while (case_state[r] == C_PREFIX) wait_core(10);
      wr(A_NBR + 16'(branch), case_param[r][1]);
      wr(A_MASK, 32'h1 << branch);
      wr(A_START, 32'h1 << r);
      for (int t = 0; t < 20000 && trig_count[r] == 0; t += 20) wait_core(20);
      if (trig_count[r] == 0) begin
        fail($sformatf("case %s: rx %0d never triggered", names[r], r));
        return;
      end
      if (trig_sel[r][0] != branch)
        fail($sformatf("case %s: triggered on branch %0d", names[r], trig_sel[r][0]));
    end

    // Collect the results
    for (int r = 0; r < count; r++) done[r] = 1'b0;
    for (int n = 0; n < count; ) begin
      if (cyc > 200000) begin
        fail("cases: results missing by cycle 200000");
        return;
      end
      for (int r = 0; r < count; r++) begin
        if (done[r]) continue;
        branch = int'(case_param[r][0]);
        rd(window(r, 8 * branch, 1), hi);
        if (hi[15:8] == 0) continue;
        done[r] = 1'b1;
        n++;
        if (case_first_cyc[r] - trig_cyc[r][0] > 5)
          fail($sformatf("case %s: first sample %0d cycles after the trigger", names[r],
                         case_first_cyc[r] - trig_cyc[r][0]));
        read_results(r, branch, w);
        mismatches = 0;
        for (int i = 0; i < 8; i++)
          if (w[i] !== case_expect[r][i]) begin
            fail($sformatf("case %s: word %0d is %016h, expected %016h", names[r], i, w[i], case_expect[r][i]));
            mismatches++;
          end
        $display("  case %s: delay %0d L0 %0d NO_INTERP %0b NOT_PD %0b COEF_SAT %0b residual %0.1f dB, %0s",
                 names[r], $signed(w[0][31:0]), $signed(w[0][39:32]), w[0][48], w[0][49], w[0][50],
                 db(longint'(w[5][55:0]), longint'(w[6][55:0])),
                 (mismatches == 0) ? "matches expect.hex" : "MISMATCH");
        if (case_param[r][7][0]) begin
          mismatches = 0;
          compared = 0;
          for (int i = 0; i < 512; i++) begin
            if (i % stride != 0 && i >= 16 && i < 496) continue;
            compared++;
            rd64(r, 512 + i, word);
            if (word !== case_capture[r][i]) begin
              mismatches++;
              if (mismatches <= 5)
                fail($sformatf("case %s: capture word %0d is %016h, expected %016h",
                               names[r], i, word, case_capture[r][i]));
            end
          end
          if (mismatches > 0) fail($sformatf("case %s: %0d capture words differ", names[r], mismatches));
          else $display("  case %s: %0d capture words match capture.hex", names[r], compared);
        end
      end
      if (n < count) wait_core(1500);
    end

    // Same stream data in phase and out of phase must give one delay word
    have_delay = 1'b0;
    same_delay = 1;
    for (int r = 0; r < count; r++) begin
      if (names[r] != "phase_in" && names[r] != "phase_out") continue;
      rd(window(r, 8 * int'(case_param[r][0]), 0), hi);
      if (!have_delay) begin
        first_delay = hi;
        have_delay = 1'b1;
      end else if (hi != first_delay) begin
        same_delay = 0;
        fail($sformatf("case %s on rx %0d: delay %0d differs from %0d", names[r], r, $signed(hi),
                       $signed(first_delay)));
      end
    end
    if (have_delay && same_delay) $display("  phase cases agree on delay %0d", $signed(first_delay));
    for (int r = 0; r < count; r++)
      if (trig_count[r] != 1) fail($sformatf("case %s: %0d triggers", names[r], trig_count[r]));
  endtask

  // ------------------------------------------------------------------
  // Hold and release, capture reads while busy

  task automatic test_hold();
    logic [31:0] status;
    logic [63:0] word;
    int want [RX];
    int words [$];
    longint t_release;
    int i;
    $display("hold: rx 0 held, rx 3 free, sweep mask 0x06");
    reset_all();
    for (int r = 0; r < RX; r++) start_gen(r, 0, 2, 0);
    wr(A_SETTLE, 32'd100);
    wr(A_MASK, 32'h06);
    wr(A_HOLD, 32'h01);
    wr(A_START, 32'h09);
    for (int t = 0; t < 5000 && trig_count[0] == 0; t += 10) wait_core(10);
    if (trig_count[0] == 0) begin
      fail("rx 0 never triggered");
      return;
    end

    // Capture reads while rx 0 captures return zero
    rd(A_STATUS, status);
    if (status[7:0] != 8'h09 || !status[16] || status[15:8] != 0)
      fail($sformatf("STATUS 0x%08h while rx 0 captures", status));
    rd64(0, 512, word);
    if (word != 0) fail($sformatf("capture word 0 of busy rx 0 reads %016h", word));
    rd64(0, 512 + 300, word);
    if (word != 0) fail($sformatf("capture word 300 of busy rx 0 reads %016h", word));

    // And again during the passes
    wait_core(6000);
    rd(A_STATUS, status);
    if (!status[16]) fail($sformatf("STATUS 0x%08h: rx 0 not busy in its passes", status));
    rd64(0, 512 + 17, word);
    if (word != 0) fail($sformatf("capture word 17 of rx 0 in its passes reads %016h", word));
    rd64(0, 8 * 1, word);
    if (word != 0) fail($sformatf("results of rx 0 before its first set read %016h", word));
    rd(A_STATUS, status);
    if (!status[16]) fail("rx 0 finished before the busy reads could be checked");

    // Wait for the hold
    status = '0;
    while (!status[8] && cyc < 60000) begin
      wait_core(1000);
      rd(A_STATUS, status);
    end
    if (!status[8]) begin
      fail("rx 0 never held");
      return;
    end
    if (!status[0] || status[16])
      fail($sformatf("STATUS 0x%08h with rx 0 held", status));
    if (trig_count[0] != 1) fail($sformatf("rx 0 has %0d triggers while held", trig_count[0]));

    // Results and the cleaned capture of the held receiver
    check_gen_result(0, 0);
    checked[0] = 1;
    for (int n = 0; n < 6; n++) begin
      words.push_back(n);
      words.push_back(511 - n);
    end
    for (int n = -3; n <= 3; n++) words.push_back((N - 1 + mdl_l0) / 2 + n);
    for (int n = 0; n < 4; n++) words.push_back(100 + 97 * n);
    foreach (words[j]) begin
      if (words[j] < 0 || words[j] > 511) continue;
      rd64(0, 512 + words[j], word);
      if (word !== mdl_capture[words[j]])
        fail($sformatf("held rx 0 capture word %0d is %016h, model %016h", words[j], word, mdl_capture[words[j]]));
    end
    $display("  held rx 0: %0d capture words checked", words.size());

    // START of an active receiver is ignored, and the hold lasts
    wr(A_START, 32'h01);
    wr(A_RELEASE, 32'h02);
    wait_core(2000);
    rd(A_STATUS, status);
    if (!status[8] || trig_count[0] != 1)
      fail($sformatf("rx 0 left the hold without RELEASE: STATUS 0x%08h, %0d triggers", status, trig_count[0]));

    // Release: the next branch triggers
    t_release = cyc;
    wr(A_RELEASE, 32'h01);
    for (int t = 0; t < 2000 && trig_count[0] < 2; t += 10) wait_core(10);
    if (trig_count[0] < 2) begin
      fail("rx 0 not triggered after RELEASE");
    end else begin
      $display("  rx 0 triggered %0d cycles after the RELEASE write started", trig_cyc[0][1] - t_release);
      if (trig_sel[0][1] != 2) fail($sformatf("rx 0 second branch %0d, expected 2", trig_sel[0][1]));
    end
    rd(A_STATUS, status);
    if (status[8]) fail($sformatf("STATUS 0x%08h: rx 0 still held after RELEASE", status));
    rd64(0, 512 + 5, word);
    if (word != 0) fail($sformatf("capture word 5 of rx 0 after release reads %016h", word));

    // The free receiver went on without a release
    want = '{0, 0, 0, 1, 0, 0, 0, 0};
    run_checks(want, 80000);
    while (trig_count[3] < 2 && cyc < 80000) wait_core(100);
    if (trig_count[3] != 2) fail($sformatf("free rx 3 has %0d triggers", trig_count[3]));
    for (int r = 0; r < RX; r++)
      if (r != 0 && r != 3 && trig_count[r] != 0) fail($sformatf("rx %0d triggered without START", r));

    // A core reset clears the results valid bits and the registers
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    wait_core(60);
    rst_core_n <= 1'b1;
    wait_core(60);
    shadow_defaults();
    clear_triggers();
    rd64(0, 8 * 1, word);
    if (word != 0) fail($sformatf("results of rx 0 after core reset read %016h", word));
    rd64(3, 8 * 1 + 5, word);
    if (word != 0) fail($sformatf("results of rx 3 after core reset read %016h", word));
    expect_reg(A_STATUS, 0, "STATUS after core reset");
    expect_reg(A_HOLD, 0, "HOLD after core reset");
    expect_reg(A_MASK, 32'hFF, "SWEEP_MASK after core reset");
    expect_reg(A_PORT, 0, "PORT_STATUS after an idle core reset");
    wait_core(500);
    for (int r = 0; r < RX; r++)
      if (trig_count[r] != 0) fail($sformatf("rx %0d triggered after core reset", r));
  endtask

  // ------------------------------------------------------------------
  // Register map

  task automatic test_regs();
    logic [31:0] d;
    logic [15:0] unused [$];
    logic [31:0] value;
    logic ok;
    $display("regs: reset values, masks, decoding, resets of one domain");
    reset_all();

    // Reset values
    expect_reg(A_ID, ID_VALUE, "ID");
    expect_reg(A_STATUS, 0, "STATUS");
    expect_reg(A_SETTLE, 64, "SETTLE");
    expect_reg(A_STAGGER, 0, "STAGGER");
    expect_reg(A_MASK, 32'hFF, "SWEEP_MASK");
    expect_reg(A_HOLD, 0, "HOLD");
    for (int b = 0; b < 8; b++) expect_reg(A_NBR + 16'(b), 32'(nbr_reset(b)), $sformatf("NBR[%0d]", b));
    expect_reg(A_PORT, 0, "PORT_STATUS");

    // Unused addresses and window holes read zero
    unused = '{16'h0010, 16'h0011, 16'h0013, 16'h0018, 16'h0023, 16'h0043, 16'h0083, 16'h0103,
               16'h0203, 16'h0403, 16'h0803, 16'h1003, 16'h2003, 16'h4003, 16'h7FFE, 16'h7F7F,
               16'h8800, 16'h8FFF, 16'h9A01, 16'hF800, 16'hFFFF};
    foreach (unused[j]) expect_reg(unused[j], 0, "unused address");

    // No results before any capture
    for (int k = 0; k < RX; k++) expect_reg(window(k, 8 * (k % 8) + 7 - (k % 8), k % 2), 0, "results window");

    // Field widths
    wr(A_SETTLE, '1);
    wr(A_STAGGER, '1);
    wr(A_MASK, '1);
    wr(A_HOLD, '1);
    for (int b = 0; b < 8; b++) wr(A_NBR + 16'(b), '1);
    expect_reg(A_SETTLE, 32'hFFFF, "SETTLE all ones");
    expect_reg(A_STAGGER, 32'hFFFF, "STAGGER all ones");
    expect_reg(A_MASK, 32'hFF, "SWEEP_MASK all ones");
    expect_reg(A_HOLD, 32'hFF, "HOLD all ones");
    for (int b = 0; b < 8; b++) expect_reg(A_NBR + 16'(b), 32'h1FF, "NBR all ones");
    expect_reg(A_STATUS, 0, "STATUS with all registers set");

    // Distinct patterns in every register catch crossed decoding
    for (int p = 0; p < 2; p++) begin
      value = p ? 32'h5555_5555 : 32'hAAAA_AAAA;
      wr(A_SETTLE, value ^ 32'h0000_0F0F);
      wr(A_STAGGER, value ^ 32'h0000_3C3C);
      wr(A_MASK, value ^ 32'h0000_0033);
      wr(A_HOLD, value ^ 32'h0000_000F);
      for (int b = 0; b < 8; b++) wr(A_NBR + 16'(b), value ^ (32'h1 << b));
      expect_reg(A_SETTLE, (value ^ 32'h0F0F) & 32'hFFFF, "SETTLE pattern");
      expect_reg(A_STAGGER, (value ^ 32'h3C3C) & 32'hFFFF, "STAGGER pattern");
      expect_reg(A_MASK, (value ^ 32'h33) & 32'hFF, "SWEEP_MASK pattern");
      expect_reg(A_HOLD, (value ^ 32'h0F) & 32'hFF, "HOLD pattern");
      for (int b = 0; b < 8; b++)
        expect_reg(A_NBR + 16'(b), (value ^ (32'h1 << b)) & 32'h1FF, $sformatf("NBR[%0d] pattern", b));
    end

    // Writes to read-only and unused addresses are ignored
    wr(A_SETTLE, 32'h1234);
    wr(A_ID, 32'h0);
    wr(A_STATUS, 32'hFFFF_FFFF);
    wr(A_PORT, 32'hFFFF_FFFF);
    wr(16'h0013, 32'h0000_4321);
    wr(16'h1003, 32'h0000_4321);
    wr(16'h8000, 32'hFFFF_FFFF);
    expect_reg(A_ID, ID_VALUE, "ID after a write");
    expect_reg(A_STATUS, 0, "STATUS after a write");
    expect_reg(A_PORT, 0, "PORT_STATUS after a write");
    expect_reg(A_SETTLE, 32'h1234, "SETTLE after writes to its aliases");
    expect_reg(16'h0013, 0, "unused address after a write");
    expect_reg(window(0, 0, 0), 0, "results window after a write");

    // An empty sweep mask ends the sweep at once, RELEASE of a free receiver does nothing
    wr(A_HOLD, 32'h0);
    wr(A_MASK, 32'h0);
    wr(A_START, 32'hFF);
    wr(A_RELEASE, 32'hFF);
    wait_core(200);
    expect_reg(A_STATUS, 0, "STATUS after a sweep of an empty mask");
    wait_core(300);
    for (int r = 0; r < RX; r++)
      if (trig_count[r] != 0) fail($sformatf("rx %0d triggered with an empty mask", r));

    // A register reset alone keeps the core registers
    wr(A_STAGGER, 32'h0077);
    wr(A_NBR + 5, 32'h0123);
    @(posedge clk_reg);
    rst_reg_n <= 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    expect_reg(A_SETTLE, 32'h1234, "SETTLE read in the first cycle after register reset");
    expect_reg(A_PORT, 0, "PORT_STATUS after register reset");
    expect_reg(A_STAGGER, 32'h0077, "STAGGER after register reset");
    expect_reg(A_NBR + 5, 32'h0123, "NBR[5] after register reset");
    expect_reg(A_MASK, 32'h0, "SWEEP_MASK after register reset");

    // PORT_STATUS is served during a core reset, a core access waits for its end
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (4) @(posedge clk_reg);
    expect_reg(A_PORT, 0, "PORT_STATUS during core reset");
    repeat (2) @(posedge clk_reg);
    host.start(1'b0, A_ID, '0);
    repeat (10) @(posedge clk_reg);
    if (reg_ack) fail("read of ID acknowledged during core reset");
    rst_core_n <= 1'b1;
    host.wait_ack(ok);
    if (!ok) fail("read of ID started during core reset never acknowledged");
    else if (host.rdata != ID_VALUE)
      fail($sformatf("read of ID started during core reset returned 0x%08h", host.rdata));
    host.finish(ok);
    if (!ok) fail("reg_ack stayed high");
    shadow_defaults();
    expect_reg(A_PORT, 0, "PORT_STATUS after a read that waited for the core reset");
    expect_reg(A_SETTLE, 64, "SETTLE after core reset");
    expect_reg(A_STAGGER, 0, "STAGGER after core reset");
    expect_reg(A_MASK, 32'hFF, "SWEEP_MASK after core reset");
    for (int b = 0; b < 8; b++) expect_reg(A_NBR + 16'(b), 32'(nbr_reset(b)), "NBR after core reset");
    expect_reg(A_ID, ID_VALUE, "ID at the end");
  endtask

  // ------------------------------------------------------------------
  // Core reset at every cycle offset of an access

  realtime t_assert = 0.0;
  realtime t_release = 0.0;

  // kind 0: write STAGGER, 1: read ID, 2: write START
  task automatic core_trial(input int kind, input int offset, input int length, input int idx);
    logic [15:0] a;
    logic [31:0] d;
    logic [31:0] got;
    logic [31:0] port;
    logic [31:0] stagger;
    logic ok;
    logic done;
    bit cut;
    bit must_cut;
    bit late;
    bit early;
    bit long_reset;
    bit check_follow;
    int k;
    int j;
    int trig_expected;
    realtime t_req;
    realtime t_ack;
    logic [8:0] follow;
    string tag;

    k = idx % RX;
    j = (idx / RX) % 8;
    long_reset = (length >= 32);
    check_follow = (idx % 4 == 0) || !long_reset;
    a = (kind == 0) ? A_STAGGER : (kind == 1) ? A_ID : A_START;
    d = (kind == 0) ? 32'(1 + idx % 4000) : (kind == 2) ? (32'h1 << k) : '0;
    follow = 9'(idx * 37 + 5);
    tag = $sformatf("core reset trial %0d (%s, offset %0d, length %0d)", idx,
                    (kind == 0) ? "write" : (kind == 1) ? "read" : "start", offset, length);
    ok = 1'b0;

    fork
      begin
        @(posedge reg_req);
        @(posedge clk_core);
        repeat (offset) @(posedge clk_core);
        rst_core_n <= 1'b0;
        t_assert = $realtime;
        repeat (length) @(posedge clk_core);
        rst_core_n <= 1'b1;
        t_release = $realtime;
      end
      begin
        host.start(kind != 1, a, d);
        host.wait_ack(ok);
        got = host.rdata;
        if (ok) host.finish(done);
        else host.abandon();
      end
    join
    t_req = host.t_request;
    t_ack = host.t_ack;
    if (!ok) begin
      fail({tag, ": access never acknowledged"});
      repeat (4) @(posedge clk_reg);
      return;
    end

    // A short reset may reach the port after it ended, so let it pass before the next access
    if (!long_reset) begin
      repeat (6) @(posedge clk_reg);
      rd(A_PORT, port);
    end

    // Access in the first clk_reg cycle after the reset ends, or right after the cut one
    if (check_follow) wr(A_NBR + 16'(j), 32'(follow));
    else expect_reg(A_ID, ID_VALUE, {tag, ": read after the reset"});

    if (long_reset) rd(A_PORT, port);
    cut = port[0];
    if (idx % 8 == 0) expect_reg(A_PORT, 0, {tag, ": PORT_STATUS after the read that returned CUT"});
    if (kind == 0) rd(A_STAGGER, stagger);
    if (check_follow) expect_reg(A_NBR + 16'(j), 32'(follow), {tag, ": write after the reset"});

    early = (t_ack < t_assert);
    late = (t_ack > t_release);
    must_cut = long_reset && (t_req <= t_assert - 2.0 * REG_PERIOD) && (t_ack > t_release);

    if (long_reset) begin
      if (early && cut) fail({tag, ": CUT set for an access acknowledged before the reset"});
      if (must_cut && !cut) fail({tag, ": CUT clear for an access outstanding through the reset"});
      if (!early && !late && t_ack > t_assert + ACK_BLIND)
        fail($sformatf("%s: acknowledged %0.1f ns into the core reset", tag, t_ack - t_assert));
    end
    if (kind == 1) begin
      if (cut && got != 0) fail($sformatf("%s: cut read returned 0x%08h", tag, got));
      if (!cut && got != ID_VALUE) fail($sformatf("%s: read returned 0x%08h without CUT", tag, got));
    end
    // After a short reset a late acknowledge may still belong to a write served before it
    if (kind == 0) begin
      if (cut || !late) begin
        if (stagger != 0) fail($sformatf("%s: STAGGER 0x%0h, the write must be cleared or dropped", tag, stagger));
      end else if (stagger != d && (long_reset || stagger != 0)) begin
        fail($sformatf("%s: STAGGER 0x%0h, the write served after the reset was lost", tag, stagger));
      end
      stagger_val = 0;
    end

    // Sweeps after the reset come only from a START served after it
    if (kind == 2) wait_core(250);
    trig_expected = (kind == 2 && !cut && late) ? 1 : 0;
    for (int r = 0; r < RX; r++) begin
      if (kind == 2 && r == k) begin
        if (trig_after_reset[r] != trig_expected && (long_reset || trig_after_reset[r] > trig_expected))
          fail($sformatf("%s: %0d triggers of rx %0d after the reset, expected %0d (CUT %0b)",
                         tag, trig_after_reset[r], r, trig_expected, cut));
      end else if (trig_after_reset[r] != 0) begin
        fail($sformatf("%s: rx %0d triggered after the reset without a START", tag, r));
      end
    end
    clear_triggers();
  endtask

  task automatic test_reset_core();
    int span;
    int idx;
    realtime t0;
    $display("reset_core: core reset at every clk_core offset of a write, a read and a START");
    reset_all();
    for (int r = 0; r < RX; r++) start_gen(r, 0, 2, 0);
    check_settle = 1'b0;
    stagger_floor = 0;

    // Measure one access in core cycles
    t0 = $realtime;
    wr(A_STAGGER, 32'd3);
    span = int'(($realtime - t0) / period_ns) + 8;
    $display("  one write takes about %0d core cycles, offsets 0 to %0d", span - 8, span);

    idx = 0;
    for (int o = 0; o <= span; o++) begin
      core_trial(0, o, 48, idx++);
      core_trial(1, o, 48, idx++);
    end
    for (int o = 0; o <= span; o += 6) core_trial(2, o, 48, idx++);
    for (int o = 0; o <= span; o += 6) core_trial(o % 2, o, 4, idx++);
    for (int o = 3; o <= span; o += 12) core_trial(2, o, 4, idx++);
    $display("  %0d core reset trials", idx);
    expect_reg(A_ID, ID_VALUE, "ID at the end");
    expect_reg(A_PORT, 0, "PORT_STATUS at the end");
  endtask

  // ------------------------------------------------------------------
  // Register reset at every clk_reg offset of an access

  bit start_acked [RX];
  int first_cycle_lost = 0;
  string first_cycle_trials = "";

  // kind 0: write STAGGER, 1: read ID, 2: write START
  task automatic reg_trial(input int kind, input int offset, input int length, input bit hold,
                           input int idx, input int k);
    logic [15:0] a;
    logic [31:0] d;
    logic [31:0] got;
    logic [31:0] old_stagger;
    logic [31:0] stagger;
    logic ok;
    bit completed;
    bit dropped;
    int n;
    int j;
    logic [8:0] follow;
    string tag;

    j = 1 + idx % 7;
    follow = 9'(idx * 53 + 11);
    old_stagger = 32'(stagger_val);
    a = (kind == 0) ? A_STAGGER : (kind == 1) ? A_ID : A_START;
    d = (kind == 0) ? 32'(1 + idx % 15) : (kind == 2) ? (32'h1 << k) : '0;
    tag = $sformatf("register reset trial %0d (%s, offset %0d, length %0d%s)", idx,
                    (kind == 0) ? "write" : (kind == 1) ? "read" : "start", offset, length,
                    hold ? ", request held" : "");
    completed = 1'b0;
    dropped = 1'b0;

    // Request in cycle 0, reset asserted in cycle offset
    host.start(kind != 1, a, d);
    if (offset == 0) begin
      rst_reg_n <= 1'b0;
      if (!hold) begin
        host.abandon();
        dropped = 1'b1;
      end
    end
    for (n = 1; n <= offset + length; n++) begin
      @(posedge clk_reg);
      if (!dropped && reg_ack && n - 1 < offset) begin
        completed = 1'b1;
        got = reg_rdata;
        host.abandon();
        dropped = 1'b1;
      end
      if (n == offset) begin
        rst_reg_n <= 1'b0;
        if (!dropped && !hold) begin
          host.abandon();
          dropped = 1'b1;
        end
      end
      if (n == offset + length) rst_reg_n <= 1'b1;
    end

    // A request held through the reset is not served
    if (!dropped) begin
      repeat (24) begin
        @(posedge clk_reg);
        if (reg_ack) begin
          fail({tag, ": request held through the reset was acknowledged"});
          break;
        end
      end
      host.abandon();
      repeat (2) @(posedge clk_reg);
    end

    // Access in the first cycle after the reset ends
    host.start(1'b1, A_NBR + 16'(j), 32'(follow));
    host.timeout = 40;
    host.wait_ack(ok);
    host.timeout = 600;
    if (ok) begin
      host.finish(ok);
      nbr_table[j] = follow;
    end else begin
      first_cycle_lost++;
      first_cycle_trials = $sformatf("%s %0d", first_cycle_trials, idx);
      host.abandon();
      repeat (2) @(posedge clk_reg);
      wr(A_NBR + 16'(j), 32'(follow));
    end
    expect_reg(A_NBR + 16'(j), 32'(follow), {tag, ": access after the reset"});

    if (kind == 1 && completed && got != ID_VALUE)
      fail($sformatf("%s: read completed before the reset returned 0x%08h", tag, got));
    if (kind == 0) begin
      rd(A_STAGGER, stagger);
      if (completed && stagger != d)
        fail($sformatf("%s: STAGGER 0x%0h after a completed write of 0x%0h", tag, stagger, d));
      if (!completed && stagger != d && stagger != old_stagger)
        fail($sformatf("%s: STAGGER 0x%0h, neither 0x%0h nor 0x%0h", tag, stagger, old_stagger, d));
      stagger_val = int'(stagger);
    end
    if (kind == 2) begin
      start_acked[k] = completed;
    end
    expect_reg(A_PORT, 0, {tag, ": PORT_STATUS"});
  endtask

  task automatic test_reset_reg();
    int span;
    int idx;
    int want [RX];
    realtime t0;
    logic [31:0] status;
    $display("reset_reg: register reset at every clk_reg offset, core sweeping");
    reset_all();
    for (int r = 0; r < RX; r++) begin
      start_gen(r, 0, 2, 0);
      start_acked[r] = 1'b0;
    end
    stagger_floor = 0;
    wr(A_SETTLE, 32'd80);
    wr(A_MASK, 32'h01);
    wr(A_START, 32'h0F);

    // Measure one access in clk_reg cycles
    t0 = $realtime;
    wr(A_STAGGER, 32'd2);
    span = int'(($realtime - t0) / REG_PERIOD) + 3;
    $display("  one write takes about %0d clk_reg cycles, offsets 0 to %0d", span - 3, span);

    idx = 0;
    for (int k = 4; k < RX; k++) reg_trial(2, (k - 4) * 2, 4, 1'b0, idx++, k);
    for (int o = 0; o <= span; o++) begin
      reg_trial(0, o, 4 + o % 3, 1'b0, idx++, 0);
      reg_trial(1, o, 4 + o % 3, 1'b0, idx++, 0);
      reg_trial(0, o, 4, 1'b1, idx++, 0);
      reg_trial(1, o, 5, 1'b1, idx++, 0);
    end
    $display("  %0d register reset trials", idx);
    if (first_cycle_lost > 0)
      fail($sformatf("%0d of %0d accesses raised in the first clk_reg cycle after the register reset were not served within 40 cycles (trials%s)",
                     first_cycle_lost, idx, first_cycle_trials));

    // Core registers kept their values
    expect_reg(A_SETTLE, 80, "SETTLE after register resets");
    expect_reg(A_MASK, 32'h01, "SWEEP_MASK after register resets");
    expect_reg(A_HOLD, 0, "HOLD after register resets");

    // Every sweep that was started finishes with right results
    for (int r = 0; r < RX; r++) begin
      want[r] = (r < 4 || start_acked[r] || trig_count[r] > 0) ? 1 : 0;
      if (r >= 4 && start_acked[r]) $display("  rx %0d START completed before its reset", r);
    end
    run_checks(want, 120000);
    for (int r = 0; r < RX; r++) begin
      if (trig_count[r] > 1) fail($sformatf("rx %0d triggered %0d times for one START", r, trig_count[r]));
      if (r < 4 && trig_count[r] != 1) fail($sformatf("rx %0d: %0d triggers", r, trig_count[r]));
      if (start_acked[r] && trig_count[r] != 1) fail($sformatf("rx %0d: acknowledged START gave no sweep", r));
    end
    wait_core(200);
    rd(A_STATUS, status);
    if (status[7:0] != 0) fail($sformatf("STATUS 0x%08h after the sweeps", status));
  endtask

  // ------------------------------------------------------------------
  // Run selection

  initial begin : main
    for (int r = 0; r < RX; r++) begin
      mode[r] = OFF;
      pattern[r] = 0;
      spacing[r] = 2;
      lead[r] = 0;
      lag[r] = 0;
      obs_due[r] = '0;
      source[r] = r;
      gap[r] = 0;
      k_obs[r] = 0;
      k_ref[r] = 0;
      ref_pending[r] = 1'b0;
      obs_total[r] = 0;
      checked[r] = 0;
      case_state[r] = C_DONE;
      case_idx[r] = 0;
      case_wait[r] = 0;
      case_first_cyc[r] = 0;
      sel_change_cyc[r] = -1;
      sel_prev[r] = -1;
      start_acked[r] = 1'b0;
    end
    clear_triggers();
    shadow_defaults();
    void'($value$plusargs("test=%s", test_name));
    $display("dcs_tb: test %s, clk_core %0.3f ns, clk_reg %0.1f ns", test_name, period_ns, REG_PERIOD);
    case (test_name)
      "workload": test_workload();
      "spacing": test_spacing();
      "cases": test_cases();
      "hold": test_hold();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "uneven": test_uneven();
      "reset_strobe": test_reset_strobe();
      "rate": test_rate();
      "weak": test_weak();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
