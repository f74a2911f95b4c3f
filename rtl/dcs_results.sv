// Results table and host reads

module dcs_results (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [2:0]   branch,
  input  logic [31:0]  delay,
  input  logic [7:0]   l0,
  input  logic         no_interp,
  input  logic         not_pd,
  input  logic         coef_sat,
  input  logic [127:0] coef,
  input  logic [55:0]  res_energy,
  input  logic [55:0]  obs_energy,
  input  logic [48:0]  peak,
  output logic         done,

  input  logic         busy,
  input  logic         rd_req,
  input  logic [9:0]   rd_addr,
  output logic         rd_valid,
  output logic [63:0]  rd_data,

  output logic         cap_rd,
  output logic [8:0]   cap_addr,
  input  logic [47:0]  cap_word,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [6:0]   ram_addr,
  output logic [63:0]  ram_wdata,
  input  logic [63:0]  ram_rdata
);

  // branch state
  logic [7:0] bank_ptr;
  logic [7:0] has_set;
  logic [7:0] seq_count [8];

  // write sequence, one word every other cycle so a waiting read gets a slot
  logic       writing;
  logic [3:0] phase;
  logic       write_now;
  logic [2:0] word_sel;
  logic       flip;
  logic [63:0] word_data;
  logic [7:0] next_seq;

  assign write_now = writing & ~phase[0];
  assign word_sel = phase[3:1];
  assign done = write_now & (word_sel == 3'd7);
  assign next_seq = seq_count[branch] + 8'd1;

  always_comb begin
    case (word_sel)
      3'd0: word_data = {13'd0, coef_sat, not_pd, no_interp, next_seq, l0, delay};
      3'd1: word_data = {32'd0, coef[31:0]};
      3'd2: word_data = {32'd0, coef[63:32]};
      3'd3: word_data = {32'd0, coef[95:64]};
      3'd4: word_data = {32'd0, coef[127:96]};
      3'd5: word_data = {8'd0, res_energy};
      3'd6: word_data = {8'd0, obs_energy};
      default: word_data = {15'd0, peak};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      phase <= '0;
      flip <= 1'b0;
      bank_ptr <= '0;
      has_set <= '0;
      for (int b = 0; b < 8; b++) begin
        seq_count[b] <= '0;
      end
    end else begin
      flip <= done;
      if (start) begin
        writing <= 1'b1;
        phase <= '0;
      end else if (writing) begin
        phase <= phase + 4'd1;
        if (done) begin
          writing <= 1'b0;
        end
      end
      if (flip) begin
        bank_ptr[branch] <= ~bank_ptr[branch];
        has_set[branch] <= 1'b1;
        seq_count[branch] <= next_seq;
      end
    end
  end

  // pending host read
  logic       pending;
  logic [9:0] pend_addr;
  logic       serve;
  logic       serve_table;
  logic       serve_cap;
  logic [2:0] rd_branch;

  assign rd_branch = pend_addr[5:3];
  assign serve = pending & ~write_now;
  assign serve_table = serve & ~pend_addr[9] & has_set[rd_branch];
  assign serve_cap = serve & pend_addr[9] & ~busy;
  assign cap_rd = serve_cap;
  assign cap_addr = pend_addr[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (rd_req) begin
      pending <= 1'b1;
    end else if (serve) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      pend_addr <= rd_addr;
    end
  end

  // macro control registers
  logic       req;
  logic       ctl_clk;
  logic [6:0] req_addr;

  assign req = write_now | serve_table;
  assign req_addr = write_now ? {~bank_ptr[branch], branch, word_sel} : {bank_ptr[rd_branch], rd_branch, pend_addr[2:0]};

  dcs_clock_gate u_ctl_gate (
    .clk        (clk),
    .enable     (req),
    .test_enable(scan_en),
    .gated_clk  (ctl_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= req;
      ram_we <= write_now;
    end
  end

  always_ff @(posedge ctl_clk) begin
    ram_addr <= req_addr;
    ram_wdata <= word_data;
  end

  // answer, one per request
  logic [1:0] table_t;
  logic [1:0] zero_t;
  logic [2:0] cap_t;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_t <= '0;
      zero_t <= '0;
      cap_t <= '0;
    end else begin
      table_t <= {table_t[0], serve_table};
      zero_t <= {zero_t[0], serve & ~serve_table & ~serve_cap};
      cap_t <= {cap_t[1:0], serve_cap};
    end
  end

  always_comb begin
    rd_valid = table_t[1] | zero_t[1] | cap_t[2];
    rd_data = 64'd0;
    if (table_t[1]) begin
      rd_data = ram_rdata;
    end else if (cap_t[2]) begin
      rd_data = {16'd0, cap_word};
    end
  end

endmodule
