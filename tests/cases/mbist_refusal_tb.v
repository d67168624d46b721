`timescale 1ns/1ps

module rtr_mbist_refusal_tb;

`include "netlist_dut.vh"

  always #3.705 clk = ~clk;
  always #10 pclk = ~pclk;

  integer clk_count = 0;
  integer errors = 0;
  integer polls;
  integer started;
  integer busy_cycles = 0;
  integer busy_runs = 0;
  reg busy_before = 0;
  reg [31:0] data;
  reg refused;

  always @(posedge clk)
    clk_count = clk_count + 1;

  // length of each BIST in clk cycles, from the partition's own busy output
  always @(posedge clk) begin
    if (dut.u_port0.bist_busy === 1'b1)
      busy_cycles = busy_cycles + 1;
    if (busy_before === 1'b1 && dut.u_port0.bist_busy === 1'b0) begin
      busy_runs = busy_runs + 1;
      $display("mbist: u_port0 busy for %0d clk cycles", busy_cycles);
      busy_cycles = 0;
    end
    busy_before = dut.u_port0.bist_busy;
  end

  task apb(input write_op, input [11:0] address, input [31:0] value, output [31:0] read_value,
           output error);
    integer waits;
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = write_op;
      apb_paddr = address;
      apb_pwdata = value;
      @(posedge pclk);
      #1 apb_penable = 1;
      waits = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waits < 64) begin
        waits = waits + 1;
        @(posedge pclk);
      end
      read_value = apb_prdata;
      error = apb_pslverr;
      if (waits == 64) begin
        $display("mbist: transfer to %03h has no pready after 64 cycles", address);
        errors = errors + 1;
      end
      #1;
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  task expect_read(input [11:0] address, input [31:0] mask, input [31:0] value);
    begin
      apb(0, address, 0, data, refused);
      if (refused !== 1'b0 || (data & mask) !== value) begin
        $display("mbist: read %03h gave %08h, error %b, expected %08h under mask %08h",
                 address, data, refused, value, mask);
        errors = errors + 1;
      end
    end
  endtask

  task write(input [11:0] address, input [31:0] value, input expect_error);
    begin
      apb(1, address, value, data, refused);
      $display("mbist: write %08h to %03h, pslverr %b", value, address, refused);
      if (refused !== expect_error) begin
        $display("mbist: write %08h to %03h completed with error %b, expected %b",
                 value, address, refused, expect_error);
        errors = errors + 1;
      end
    end
  endtask

  task wait_done(input [3:0] ports);
    begin
      polls = 0;
      data = 0;
      while ((data[3:0] & ports) !== ports && polls < 2000) begin
        apb(0, 12'h018, 0, data, refused);
        polls = polls + 1;
      end
      $display("mbist: BIST_STATUS %08h about %0d clk cycles after the start", data, clk_count - started);
    end
  endtask

  initial begin
    rst_n = 0;
    presetn = 0;
    #200;
    rst_n = 1;
    presetn = 1;
    repeat (10) @(posedge pclk);
    expect_read(12'h000, 32'hFFFF_FFFF, 32'h4852_5452);

    // enabled port: refused, nothing starts
    write(12'h004, 32'h1, 0);
    write(12'h014, 32'h1, 1);
    repeat (4) @(posedge pclk);
    expect_read(12'h018, 32'hFFFF_FFFF, 32'h0000_0000);
    write(12'h004, 32'h0, 0);

    // busy port: a second start, alone or with an idle port, is refused and the idle port stays idle
    started = clk_count;
    write(12'h014, 32'h1, 0);
    repeat (20) @(posedge pclk);
    expect_read(12'h018, 32'h0000_0FFF, 32'h0000_0100);
    write(12'h014, 32'h1, 1);
    write(12'h014, 32'h3, 1);
    expect_read(12'h018, 32'h0000_0FFF, 32'h0000_0100);
    wait_done(4'h1);
    if (data !== 32'h0000_0001) begin
      $display("mbist: expected done on port 0 alone, no fail and none busy");
      errors = errors + 1;
    end

    // the refusals left the run whole, and the port takes a new start once it is done
    started = clk_count;
    write(12'h014, 32'h1, 0);
    wait_done(4'h1);
    if (data !== 32'h0000_0001 || busy_runs != 2) begin
      $display("mbist: second run gave %08h after %0d runs, expected 00000001 after 2", data, busy_runs);
      errors = errors + 1;
    end

    $display("mbist: result %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
