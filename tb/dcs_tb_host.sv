// Register port host

`timescale 1ns/1ps

module dcs_tb_host (
  input  logic        clk_reg,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // Drive the request lines 100 ps after the clk_reg edge. Verilator applies a
  // <= in a task at once, so a netlist would otherwise see them at that edge in
  // some flops and not in others.
  localparam realtime HOLD = 0.1;

  logic        drive_req;
  logic        drive_we;
  logic [15:0] drive_addr;
  logic [31:0] drive_wdata;

  assign #(HOLD) reg_req = drive_req;
  assign #(HOLD) reg_we = drive_we;
  assign #(HOLD) reg_addr = drive_addr;
  assign #(HOLD) reg_wdata = drive_wdata;

  // Give up on an access after this many clk_reg cycles
  int timeout = 600;

  // Last access
  realtime     t_free = -1.0;
  logic [31:0] rdata = '0;
  realtime     t_request = 0.0;
  realtime     t_ack = 0.0;
  int          accesses = 0;

  initial begin
    drive_req   = 1'b0;
    drive_we    = 1'b0;
    drive_addr  = '0;
    drive_wdata = '0;
  end

  // Raise a request in the next clk_reg cycle, or in this one right after an access ended
  task automatic start(input logic we, input logic [15:0] addr, input logic [31:0] data);
    if ($realtime != t_free) @(posedge clk_reg);
    drive_req   <= 1'b1;
    drive_we    <= we;
    drive_addr  <= addr;
    drive_wdata <= data;
    t_request = $realtime;
    accesses++;
  endtask

  // Wait for reg_ack and take the read data
  task automatic wait_ack(output logic ok);
    int n;
    ok = 1'b0;
    for (n = 0; n < timeout; n++) begin
      @(posedge clk_reg);
      if (reg_ack) begin
        rdata = reg_rdata;
        t_ack = $realtime;
        ok = 1'b1;
        break;
      end
    end
  endtask

  // Drop the request and wait for reg_ack to fall
  task automatic finish(output logic ok);
    int n;
    drive_req <= 1'b0;
    ok = 1'b0;
    for (n = 0; n < timeout; n++) begin
      @(posedge clk_reg);
      if (!reg_ack) begin
        ok = 1'b1;
        t_free = $realtime;
        break;
      end
    end
  endtask

  // Drop the request without waiting
  task automatic abandon();
    drive_req <= 1'b0;
  endtask

  // Run one complete four-phase access
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] result, output logic ok);
    logic done;
    start(we, addr, data);
    wait_ack(ok);
    result = rdata;
    if (!ok) begin
      abandon();
      return;
    end
    finish(done);
    ok = done;
  endtask

endmodule
