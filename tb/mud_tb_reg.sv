module mud_tb_reg (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import mud_tb_pkg::*;

  bit busy;
  int next_ticket;
  int serving;
  bit ack_blocked;
  logic ack_seen;
  logic req_seen;
  int transfers;
  int ack_limit;
  int settle;
  int reset_age;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    busy = 0;
    next_ticket = 0;
    serving = 0;
    ack_blocked = 0;
    // the power-up value of reg_ack is not a rise
    ack_seen = 1;
    req_seen = 0;
    transfers = 0;
    reset_age = 0;
    settle = 4;
  end

  // port checks
  always @(posedge reg_clk) begin
    reset_age <= reg_rst_n ? 0 : reset_age + 1;
    settle <= !reg_rst_n || !core_rst_n ? 4 : settle > 0 ? settle - 1 : 0;
    if (reg_ack && reset_age >= 3)
      fail("reg_ack high during register-port reset");
    if (reg_ack && !ack_seen && !req_seen)
      fail($sformatf("reg_ack rose with no request (address %h)", reg_addr));
    if (reg_ack && !ack_seen && ack_blocked)
      fail("reg_ack rose during core reset");
    ack_seen <= reg_ack;
    req_seen <= reg_req;
  end

  // one four-phase transfer, driven and sampled at the falling edge to stay clear of the block's edge;
  // ok is cleared when a register-port reset cuts it
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit ok);
    int ticket;
    int wait_cycles;
    bit core_reset_seen;
    bit asked_in_reset;
    asked_in_reset = !reg_rst_n;
    ticket = next_ticket++;
    while (busy || ticket != serving)
      @(negedge reg_clk);
    serving++;
    busy = 1;
    ok = 0;
    rdata = '0;
    @(negedge reg_clk);
    while ((asked_in_reset && !reg_rst_n) || reg_ack) begin
      @(negedge reg_clk);
      asked_in_reset &= !reg_rst_n;
    end

    // a requester reset before it raised the request drops the transfer
    if (!reg_rst_n) begin
      busy = 0;
      return;
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
    wait_cycles = 0;
    core_reset_seen = reset_window || settle > 0;
    forever begin
      @(negedge reg_clk);
      wait_cycles++;
      core_reset_seen |= reset_window;

      // the requester is reset with the port but holds the rest of the transfer
      if (!reg_rst_n) begin
        reg_req = 0;
        busy = 0;
        return;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
    end
    if (wait_cycles > ack_limit && !core_reset_seen)
      fail($sformatf("register transfer at %h took %0d cycles to reg_ack, limit %0d", address, wait_cycles, ack_limit));
    reg_req = 0;
    ok = 1;
    transfers++;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || !reg_ack)
        break;
    end
    busy = 0;
  endtask

  // a read whose request is raised together with the release of reg_rst_n
  task automatic access_at_release(input logic [11:0] address, output logic [31:0] rdata);
    busy = 1;
    reg_we = 0;
    reg_addr = address;
    reg_req = 1;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
    end
    reg_req = 0;
    transfers++;
    forever begin
      @(negedge reg_clk);
      if (!reg_ack)
        break;
    end
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit ok;
    access(1, address, wdata, unused, ok);
    if (!ok)
      fail($sformatf("register write %h cut by reset", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    bit ok;
    access(0, address, '0, rdata, ok);
    if (!ok)
      fail($sformatf("register read %h cut by reset", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] rdata;
    read(address, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, rdata, value, mask));
  endtask

endmodule
