`timescale 1ns/1ps

module rtr_tb;
  import rtr_tb_pkg::*;

  // power-up resets of every run but resets, which applies the specified minimum lengths
  localparam real START_RESET_NS = 80.0;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_FIRST_EDGE_NS = 3.7;
  localparam real APB_RESET_MIN_NS = PCLK_PERIOD_NS;

  localparam int ID_VALUE = 32'h4852_5452;
  localparam int A_ID = 'h000;
  localparam int A_ENABLE = 'h004;
  localparam int A_NODE = 'h008;
  localparam int A_RING = 'h00C;
  localparam int A_TIMEOUT = 'h010;
  localparam int A_BIST_START = 'h014;
  localparam int A_BIST_STATUS = 'h018;
  localparam int A_STATUS = 'h01C;

  real    period_ns = 7.41;
  real    core_reset_min_ns = 7.41;
  int     seed = 1;
  longint watchdog = 0;
  string  test;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic core_reset;

  assign core_reset = !rst_n;

  // dut ports
  logic              rx_valid [4];
  logic [63:0]       rx_data [4];
  logic              rx_head [4];
  logic              rx_tail [4];
  logic [2:0]        rx_vc [4];
  logic [9:0]        rx_seq [4];
  logic [31:0]       rx_crc [4];
  logic              rx_kill [4];
  logic              rx_ack [4];
  logic              rx_nak [4];
  logic [9:0]        rx_ack_seq [4];
  logic [NUM_VC-1:0] rx_credit [4];
  logic [NUM_VC-1:0] rx_pcredit [4];
  logic              rx_init [4];
  logic              tx_valid [4];
  logic [63:0]       tx_data [4];
  logic              tx_head [4];
  logic              tx_tail [4];
  logic [2:0]        tx_vc [4];
  logic [9:0]        tx_seq [4];
  logic [31:0]       tx_crc [4];
  logic              tx_kill [4];
  logic              tx_ack [4];
  logic              tx_nak [4];
  logic [9:0]        tx_ack_seq [4];
  logic [NUM_VC-1:0] tx_credit [4];
  logic [NUM_VC-1:0] tx_pcredit [4];
  logic              tx_init [4];

  logic        inj_valid;
  logic [63:0] inj_data;
  logic        inj_head;
  logic        inj_tail;
  logic        inj_ready;
  logic        ej_valid;
  logic        ej_ready;
  logic [63:0] ej_data;
  logic        ej_head;
  logic        ej_tail;
  logic        ej_kill;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [20:0] scan_out;

  rtr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'b0),
    .scan_out(scan_out),
    .rx0_valid(rx_valid[0]),
    .rx0_data(rx_data[0]),
    .rx0_head(rx_head[0]),
    .rx0_tail(rx_tail[0]),
    .rx0_vc(rx_vc[0]),
    .rx0_seq(rx_seq[0]),
    .rx0_crc(rx_crc[0]),
    .rx0_kill(rx_kill[0]),
    .rx0_ack(rx_ack[0]),
    .rx0_nak(rx_nak[0]),
    .rx0_ack_seq(rx_ack_seq[0]),
    .rx0_credit(rx_credit[0]),
    .rx0_pcredit(rx_pcredit[0]),
    .rx0_init(rx_init[0]),
    .tx0_valid(tx_valid[0]),
    .tx0_data(tx_data[0]),
    .tx0_head(tx_head[0]),
    .tx0_tail(tx_tail[0]),
    .tx0_vc(tx_vc[0]),
    .tx0_seq(tx_seq[0]),
    .tx0_crc(tx_crc[0]),
    .tx0_kill(tx_kill[0]),
    .tx0_ack(tx_ack[0]),
    .tx0_nak(tx_nak[0]),
    .tx0_ack_seq(tx_ack_seq[0]),
    .tx0_credit(tx_credit[0]),
    .tx0_pcredit(tx_pcredit[0]),
    .tx0_init(tx_init[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_data(rx_data[1]),
    .rx1_head(rx_head[1]),
    .rx1_tail(rx_tail[1]),
    .rx1_vc(rx_vc[1]),
    .rx1_seq(rx_seq[1]),
    .rx1_crc(rx_crc[1]),
    .rx1_kill(rx_kill[1]),
    .rx1_ack(rx_ack[1]),
    .rx1_nak(rx_nak[1]),
    .rx1_ack_seq(rx_ack_seq[1]),
    .rx1_credit(rx_credit[1]),
    .rx1_pcredit(rx_pcredit[1]),
    .rx1_init(rx_init[1]),
    .tx1_valid(tx_valid[1]),
    .tx1_data(tx_data[1]),
    .tx1_head(tx_head[1]),
    .tx1_tail(tx_tail[1]),
    .tx1_vc(tx_vc[1]),
    .tx1_seq(tx_seq[1]),
    .tx1_crc(tx_crc[1]),
    .tx1_kill(tx_kill[1]),
    .tx1_ack(tx_ack[1]),
    .tx1_nak(tx_nak[1]),
    .tx1_ack_seq(tx_ack_seq[1]),
    .tx1_credit(tx_credit[1]),
    .tx1_pcredit(tx_pcredit[1]),
    .tx1_init(tx_init[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_data(rx_data[2]),
    .rx2_head(rx_head[2]),
    .rx2_tail(rx_tail[2]),
    .rx2_vc(rx_vc[2]),
    .rx2_seq(rx_seq[2]),
    .rx2_crc(rx_crc[2]),
    .rx2_kill(rx_kill[2]),
    .rx2_ack(rx_ack[2]),
    .rx2_nak(rx_nak[2]),
    .rx2_ack_seq(rx_ack_seq[2]),
    .rx2_credit(rx_credit[2]),
    .rx2_pcredit(rx_pcredit[2]),
    .rx2_init(rx_init[2]),
    .tx2_valid(tx_valid[2]),
    .tx2_data(tx_data[2]),
    .tx2_head(tx_head[2]),
    .tx2_tail(tx_tail[2]),
    .tx2_vc(tx_vc[2]),
    .tx2_seq(tx_seq[2]),
    .tx2_crc(tx_crc[2]),
    .tx2_kill(tx_kill[2]),
    .tx2_ack(tx_ack[2]),
    .tx2_nak(tx_nak[2]),
    .tx2_ack_seq(tx_ack_seq[2]),
    .tx2_credit(tx_credit[2]),
    .tx2_pcredit(tx_pcredit[2]),
    .tx2_init(tx_init[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_data(rx_data[3]),
    .rx3_head(rx_head[3]),
    .rx3_tail(rx_tail[3]),
    .rx3_vc(rx_vc[3]),
    .rx3_seq(rx_seq[3]),
    .rx3_crc(rx_crc[3]),
    .rx3_kill(rx_kill[3]),
    .rx3_ack(rx_ack[3]),
    .rx3_nak(rx_nak[3]),
    .rx3_ack_seq(rx_ack_seq[3]),
    .rx3_credit(rx_credit[3]),
    .rx3_pcredit(rx_pcredit[3]),
    .rx3_init(rx_init[3]),
    .tx3_valid(tx_valid[3]),
    .tx3_data(tx_data[3]),
    .tx3_head(tx_head[3]),
    .tx3_tail(tx_tail[3]),
    .tx3_vc(tx_vc[3]),
    .tx3_seq(tx_seq[3]),
    .tx3_crc(tx_crc[3]),
    .tx3_kill(tx_kill[3]),
    .tx3_ack(tx_ack[3]),
    .tx3_nak(tx_nak[3]),
    .tx3_ack_seq(tx_ack_seq[3]),
    .tx3_credit(tx_credit[3]),
    .tx3_pcredit(tx_pcredit[3]),
    .tx3_init(tx_init[3]),
    .inj_valid(inj_valid),
    .inj_ready(inj_ready),
    .inj_data(inj_data),
    .inj_head(inj_head),
    .inj_tail(inj_tail),
    .ej_valid(ej_valid),
    .ej_ready(ej_ready),
    .ej_data(ej_data),
    .ej_head(ej_head),
    .ej_tail(ej_tail),
    .ej_kill(ej_kill),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  for (genvar k = 0; k < 4; k++) begin : g_link
    rtr_tb_link #(.LINK(k)) u_link (
      .clk(clk),
      .rx_valid(rx_valid[k]),
      .rx_data(rx_data[k]),
      .rx_head(rx_head[k]),
      .rx_tail(rx_tail[k]),
      .rx_vc(rx_vc[k]),
      .rx_seq(rx_seq[k]),
      .rx_crc(rx_crc[k]),
      .rx_kill(rx_kill[k]),
      .rx_ack(rx_ack[k]),
      .rx_nak(rx_nak[k]),
      .rx_ack_seq(rx_ack_seq[k]),
      .rx_credit(rx_credit[k]),
      .rx_pcredit(rx_pcredit[k]),
      .rx_init(rx_init[k]),
      .tx_valid(tx_valid[k]),
      .tx_data(tx_data[k]),
      .tx_head(tx_head[k]),
      .tx_tail(tx_tail[k]),
      .tx_vc(tx_vc[k]),
      .tx_seq(tx_seq[k]),
      .tx_crc(tx_crc[k]),
      .tx_kill(tx_kill[k]),
      .tx_ack(tx_ack[k]),
      .tx_nak(tx_nak[k]),
      .tx_ack_seq(tx_ack_seq[k]),
      .tx_credit(tx_credit[k]),
      .tx_pcredit(tx_pcredit[k]),
      .tx_init(tx_init[k]),
      .core_reset(core_reset)
    );
  end

  rtr_tb_local u_local (
    .clk(clk),
    .core_reset(core_reset),
    .inj_valid(inj_valid),
    .inj_data(inj_data),
    .inj_head(inj_head),
    .inj_tail(inj_tail),
    .inj_ready(inj_ready),
    .ej_valid(ej_valid),
    .ej_data(ej_data),
    .ej_head(ej_head),
    .ej_tail(ej_tail),
    .ej_kill(ej_kill),
    .ej_ready(ej_ready)
  );

  rtr_tb_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.41;
    core_reset_min_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_FIRST_EDGE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // an asynchronous reset edge is kept 0.2 ns clear of every clock edge, where zero-delay simulation races
  function automatic bit near_clock_edge(real t);
    real half;
    real core;
    real apb;
    half = period_ns / 2.0;
    core = t - half * $floor(t / half);
    apb = (t - PCLK_FIRST_EDGE_NS) - (PCLK_PERIOD_NS / 2.0) * $floor((t - PCLK_FIRST_EDGE_NS) / (PCLK_PERIOD_NS / 2.0));
    return core < 0.2 || core > half - 0.2 || apb < 0.2 || apb > PCLK_PERIOD_NS / 2.0 - 0.2;
  endfunction

  task automatic clear_of_edges();
    while (near_clock_edge($realtime))
      #0.25;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (watchdog != 0 && cycle > watchdog) begin
      fail($sformatf("watchdog: run %s still going at cycle %0d", test, cycle));
      finish_run(0);
    end

  // head flits at the pins, for transit
  longint t_pin_in [MAX_PKTS];
  longint t_pin_out [MAX_PKTS];
  longint t_rx_init_rise [4];
  logic   rx_init_prev [4];

  initial begin
    for (int i = 0; i < MAX_PKTS; i++) begin
      t_pin_in[i] = 0;
      t_pin_out[i] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      t_rx_init_rise[k] = 0;
      rx_init_prev[k] = 1;
    end
  end

  function automatic int head_id(logic [63:0] data);
    int id;
    id = int'(data[51:36]);
    return (id > 0 && id < next_id) ? id : 0;
  endfunction

  always @(posedge clk) begin : pin_times
    int id;
    if (checks_on) begin
      for (int k = 0; k < 4; k++) begin
        if (rx_init[k] && !rx_init_prev[k])
          t_rx_init_rise[k] = cycle;
        rx_init_prev[k] = rx_init[k];
        if (rx_valid[k] && rx_head[k] && !rx_init[k]) begin
          id = head_id(rx_data[k]);
          if (id != 0 && t_pin_in[id] == 0)
            t_pin_in[id] = cycle;
        end
        if (tx_valid[k] && tx_head[k]) begin
          id = head_id(tx_data[k]);
          if (id != 0 && t_pin_out[id] == 0)
            t_pin_out[id] = cycle;
        end
      end
      if (inj_valid && inj_ready && inj_head) begin
        id = head_id(inj_data);
        if (id != 0 && t_pin_in[id] == 0)
          t_pin_in[id] = cycle;
      end
      if (ej_valid && ej_ready && ej_head) begin
        id = head_id(ej_data);
        if (id != 0 && t_pin_out[id] == 0)
          t_pin_out[id] = cycle;
      end
    end
  end

  // traffic sources that keep each input's queue filled
  typedef struct {
    bit on;
    int port;
    int len_lo;
    int len_hi;
    int vc;
    int err_pct;
    int kill_pct;
    int depth;
    int cls;
    bit alternate;
    int idle_until;
  } pump_t;

  pump_t pump [5];
  int pump_count [5];

  initial
    for (int s = 0; s < 5; s++) begin
      pump_count[s] = 0;
      pump[s] = '{on: 0, port: -1, len_lo: 1, len_hi: 16, vc: -1, err_pct: 0, kill_pct: 0, depth: 6, cls: -1,
                  alternate: 0, idle_until: 0};
    end

  always @(negedge clk) begin : pumps
    int id;
    int len;
    for (int s = 0; s < 5; s++)
      if (pump[s].on && cycle >= pump[s].idle_until
          && src_size(s) < pump[s].depth) begin
        if (pump[s].alternate)
          len = (pump_count[s] % 2 == 0) ? pump[s].len_lo : pump[s].len_hi;
        else
          len = urange(pump[s].len_lo, pump[s].len_hi);
        id = gen(s, len, pump[s].port, pump[s].vc, chance(pump[s].err_pct), chance(pump[s].kill_pct), pump[s].cls);
        if (id != 0) begin
          queue(id);
          pump_count[s]++;
        end else begin
          // no such packet in this configuration; try again later
          pump[s].idle_until = int'(cycle) + 64;
        end
      end
  end

  // packet generation; a link's packets agree with the torus that they came through
  bit any_class = 0;

  function automatic int gen(int src, int len, int want_port = -1, int want_vc = -1,
                             bit route_error = 0, bit upstream_kill = 0, int want_cls = -1);
    int dim;
    int dir;
    int size;
    int node;
    int ring;
    int dx;
    int dy;
    int dest;
    int h;
    int pos;
    int ahead;
    int in_cls;
    int vc;
    int id;
    bit ok;
    route_t r;
    for (int tries = 0; tries < 400; tries++) begin
      in_cls = 0;
      if (route_error) begin
        if (size_x >= 15 && size_y >= 15)
          return 0;
        dx = urange(0, 15);
        dy = urange(0, 15);
        if (dx <= size_x && dy <= size_y) begin
          if (size_x < 15)
            dx = urange(size_x + 1, 15);
          else
            dy = urange(size_y + 1, 15);
        end
        if (src != LOCAL)
          in_cls = urange(0, 1);
      end else if (src == LOCAL) begin
        dx = (want_port == LOCAL) ? node_x : urange(0, size_x);
        dy = (want_port == LOCAL) ? node_y : urange(0, size_y);
      end else begin
        dim = src / 2;
        dir = (src % 2 == 1) ? 1 : -1;
        size = dim ? size_y : size_x;
        node = dim ? node_y : node_x;
        ring = size + 1;
        if (ring < 2)
          return 0;
        dx = dim ? node_x : urange(0, size_x);
        dy = urange(0, size_y);
        if (want_port == LOCAL) begin
          dx = node_x;
          dy = node_y;
        end
        dest = dim ? dy : dx;
        h = urange(1, ring / 2 + 1);
        pos = ((node - dir * h) % ring + ring) % ring;
        ok = 1;
        for (int i = 0; i < h; i++) begin
          ahead = ((dest - pos) % ring + ring) % ring;
          if (ahead == 0 || ((2 * ahead <= ring) != (dir > 0))) begin
            ok = 0;
            break;
          end
          if ((dir > 0 && pos == size) || (dir < 0 && pos == 0))
            in_cls = 1;
          pos = ((pos + dir) % ring + ring) % ring;
        end
        if (!ok)
          continue;
        // the workload fills both classes of every link whatever the path
        if (any_class)
          in_cls = urange(0, 1);
      end
      r = route(dx, dy, src, in_cls);
      if (want_port >= 0 && int'(r.port) != want_port)
        continue;
      if (src != LOCAL && want_vc >= 0 && vc_class(want_vc) != in_cls)
        continue;
      if (want_cls >= 0 && !r.error && ((int'(r.port) == LOCAL) ? 0 : int'(r.cls)) != want_cls)
        continue;
      vc = (want_vc >= 0) ? want_vc : in_cls * CLASS_VCS + urange(0, CLASS_VCS - 1);
      id = new_packet(src, vc, dx, dy, len, in_cls);
      if (want_vc < 0)
        pkts[id].fixed_vc = 0;
      if (upstream_kill && src != LOCAL) begin
        pkts[id].upstream_kill = 1;
        pkts[id].expect_kill = 1;
        pkts[id].no_fault = 1;
      end
      return id;
    end
    return 0;
  endfunction

  function automatic void queue(int id);
    if (id == 0)
      return;
    src_push(pkts[id].src, id);
  endfunction

  function automatic int send(int src, int len, int want_port = -1, int want_vc = -1, int want_cls = -1);
    int id;
    id = gen(src, len, want_port, want_vc, 0, 0, want_cls);
    if (id == 0)
      fail($sformatf("no packet from port %0d to port %0d vc %0d in this configuration", src, want_port, want_vc));
    queue(id);
    return id;
  endfunction

  // time
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  // registers
  function automatic int counter_addr(int port, int index);
    return 12'h100 + 12'h20 * port + 4 * index;
  endfunction

  function automatic void mirror_write(int addr, logic [31:0] data);
    case (addr)
      A_ENABLE: begin
        enable_cfg = data[4:0];
        enable_changed = cycle;
      end
      A_NODE: begin
        node_x = int'(data[3:0]);
        node_y = int'(data[7:4]);
      end
      A_RING: begin
        size_x = int'(data[3:0]);
        size_y = int'(data[7:4]);
      end
      A_TIMEOUT: timeout_cfg = int'(data[11:0]);
      default: ;
    endcase
  endfunction

  task automatic apb_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int status;
    int waits;
    u_apb.transfer(write, 12'(addr), wdata, rdata, err, status, waits);
    if (status != 0)
      fail($sformatf("apb: access to %03h did not complete", addr));
    else if (waits < 2)
      fail($sformatf("apb: access to %03h took %0d wait states, the specification gives at least two", addr, waits));
  endtask

  task automatic reg_write(int addr, logic [31:0] data, bit expect_err = 0);
    logic [31:0] rdata;
    bit err;
    // port enables are not judged while a write to them is on its way
    if (addr == A_ENABLE) begin
      enable_changed = cycle + 64'd1_000_000;
      core_hold = 0;
    end
    apb_access(1, addr, data, rdata, err);
    if (addr == A_ENABLE)
      enable_changed = cycle;
    if (err != expect_err)
      fail($sformatf("apb: write %08h to %03h gave pslverr %0d, expected %0d", data, addr, err, expect_err));
    if (!err)
      mirror_write(addr, data);
  endtask

  task automatic reg_read(int addr, output logic [31:0] data, input bit expect_err = 0);
    bit err;
    apb_access(0, addr, 0, data, err);
    if (err != expect_err)
      fail($sformatf("apb: read of %03h gave pslverr %0d, expected %0d", addr, err, expect_err));
  endtask

  task automatic reg_expect(int addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  task automatic configure(int nx, int ny, int sx, int sy, int timeout = 1024, int enable = 5'h1F);
    reg_write(A_NODE, 32'(nx | (ny << 4)));
    reg_write(A_RING, 32'(sx | (sy << 4)));
    reg_write(A_TIMEOUT, 32'(timeout));
    reg_write(A_ENABLE, 32'(enable));
  endtask

  task automatic wait_up(int mask = 4'hF, int limit = 2000);
    int waited;
    bit all_up;
    waited = 0;
    forever begin
      all_up = 1;
      for (int k = 0; k < 4; k++)
        if (mask[k] && !ls[k].up)
          all_up = 0;
      if (all_up)
        break;
      if (waited > limit) begin
        fail($sformatf("links %b not up after %0d cycles", mask[3:0], limit));
        break;
      end
      tick(8);
      waited += 8;
    end
  endtask

  function automatic bit sources_empty();
    for (int k = 0; k < 4; k++)
      if (src_size(k) != 0 || ls[k].retry_pending != 0)
        return 0;
    return src_size(LOCAL) == 0 && !lst.busy;
  endfunction

  task automatic wait_quiet(string what, int limit = 6000, int settle = 120);
    int waited;
    waited = 0;
    forever begin
      tick(16);
      waited += 16;
      if (sources_empty() && pending_good() == 0)
        break;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d packets undelivered, sources %0d %0d %0d %0d local %0d, unacked %0d %0d %0d %0d",
                       what, limit, pending_good(), src_size(0), src_size(1), src_size(2),
                       src_size(3), src_size(LOCAL), ls[0].retry_pending, ls[1].retry_pending,
                       ls[2].retry_pending, ls[3].retry_pending));
        for (int k = 0; k < 4; k++)
          $display("link %0d: handshake %0d, timer %0d, credits %0d and %0d, acks %0d, naks %0d, dut init %0d",
                   k, ls[k].hs, ls[k].timer, ls[k].credits, ls[k].pcredits, ls[k].acks_seen, ls[k].naks_seen, tx_init[k]);
        break;
      end
    end
    tick(settle);
  endtask

  task automatic pumps_off();
    for (int s = 0; s < 5; s++)
      pump[s].on = 0;
  endtask

  // counters against what the bench saw; timeouts < 0 means not known exactly
  task automatic check_counters(string when, int timeouts0 = -1, int timeouts1 = -1, int timeouts2 = -1,
                                int timeouts3 = -1);
    logic [31:0] c [6];
    int timeouts [4];
    timeouts[0] = timeouts0;
    timeouts[1] = timeouts1;
    timeouts[2] = timeouts2;
    timeouts[3] = timeouts3;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 6; i++)
        reg_read(counter_addr(k, i), c[i]);
      if (c[0] != 32'(ls[k].acc_pred))
        fail($sformatf("%s: link %0d accepted packets %0d, expected %0d", when, k, c[0], ls[k].acc_pred));
      if (c[1] != 32'(ls[k].crc_pred))
        fail($sformatf("%s: link %0d crc errors %0d, expected %0d", when, k, c[1], ls[k].crc_pred));
      if (c[2] != 32'(ls[k].pin_naks))
        fail($sformatf("%s: link %0d naks %0d, %0d seen on its pins", when, k, c[2], ls[k].pin_naks));
      if (c[3] < 32'(ls[k].dut_replays) || c[3] > 32'(ls[k].rx_naks) + c[4] || c[4] > c[3])
        fail($sformatf("%s: link %0d replays %0d and timeouts %0d, with %0d replays seen and %0d naks sent to it",
                       when, k, c[3], c[4], ls[k].dut_replays, ls[k].rx_naks));
      if (timeouts[k] >= 0 && c[4] != 32'(timeouts[k]))
        fail($sformatf("%s: link %0d timeouts %0d, expected %0d", when, k, c[4], timeouts[k]));
      if (c[5] != 32'(ls[k].route_pred))
        fail($sformatf("%s: link %0d routing errors %0d, expected %0d", when, k, c[5], ls[k].route_pred));
    end
    for (int i = 0; i < 6; i++)
      reg_read(counter_addr(LOCAL, i), c[i]);
    if (c[0] != 32'(lst.heads))
      fail($sformatf("%s: injected packets %0d, expected %0d", when, c[0], lst.heads));
    if (c[1] != 32'(lst.ejected))
      fail($sformatf("%s: ejected packets %0d, expected %0d", when, c[1], lst.ejected));
    if (c[2] != 32'(lst.framing))
      fail($sformatf("%s: framing errors %0d, expected %0d", when, c[2], lst.framing));
    if (c[3] != 32'(lst.ej_killed))
      fail($sformatf("%s: killed packets ejected %0d, expected %0d", when, c[3], lst.ej_killed));
    if (c[4] != 0)
      fail($sformatf("%s: unused local counter reads %0d", when, c[4]));
    if (c[5] != 32'(lst.route_err))
      fail($sformatf("%s: local routing errors %0d, expected %0d", when, c[5], lst.route_err));
  endtask

  task automatic clear_counters();
    for (int p = 0; p < 5; p++)
      for (int i = 0; i < 6; i++)
        if (!(p == LOCAL && i == 4))
          reg_write(counter_addr(p, i), 0);
    clear_stats();
  endtask

  function automatic void clear_stats();
    for (int k = 0; k < 4; k++)
      clear_link_stats(k);
    clear_local_stats();
  endfunction

  // a link's flit credits, held at the neighbor, must let exactly the granted amount through
  task automatic credit_audit(int out_port, int src, int cls);
    int ids [$];
    int extra;
    int waited;
    int vcs;
    lk[out_port].hold_credit = '1;
    tick(200);
    ids.delete();
    for (int i = 0; i < CLASS_VCS * (FLIT_GRANT / 16); i++) begin
      int id;
      id = gen(src, 16, out_port, -1, 0, 0, cls);
      if (id == 0 || (pkts[id].exp_cls != cls)) begin
        fail($sformatf("credit audit: no packet from %0d to port %0d class %0d", src, out_port, cls));
        lk[out_port].hold_credit = 0;
        return;
      end
      queue(id);
      ids.push_back(id);
    end
    waited = 0;
    while (waited < 1500) begin
      int done;
      done = 0;
      foreach (ids[i])
        done += pkts[ids[i]].delivered;
      if (done == ids.size())
        break;
      tick(10);
      waited += 10;
    end
    foreach (ids[i])
      if (!pkts[ids[i]].delivered)
        fail($sformatf("credit audit: port %0d class %0d did not send packet %0d with %0d flit credits per vc held",
                       out_port, cls, ids[i], FLIT_GRANT));
    extra = gen(src, 1, out_port, -1, 0, 0, cls);
    queue(extra);
    tick(250);
    if (pkts[extra].delivered || t_pin_out[extra] != 0)
      fail($sformatf("credit audit: port %0d class %0d sent beyond %0d flit credits per vc", out_port, cls, FLIT_GRANT));
    lk[out_port].hold_credit = 0;
    wait_quiet("credit audit");
  endtask

  task automatic packet_credit_audit(int out_port, int src, int cls);
    int ids [$];
    int waited;
    int extra;
    int done;
    lk[out_port].hold_credit = '1;
    tick(200);
    if (ls[out_port].granted_flits != NUM_VC * FLIT_GRANT || ls[out_port].granted_pkts != NUM_VC * PKT_GRANT)
      fail($sformatf("packet credit audit: neighbor %0d holds %0d flit and %0d packet credits at the dut, expected %0d and %0d",
                     out_port, ls[out_port].granted_flits, ls[out_port].granted_pkts, NUM_VC * FLIT_GRANT, NUM_VC * PKT_GRANT));
    ids.delete();
    for (int i = 0; i < CLASS_VCS * ((PKT_GRANT < FLIT_GRANT) ? PKT_GRANT : FLIT_GRANT); i++) begin
      int id;
      id = gen(src, 1, out_port, (src == LOCAL) ? -1 : cls * CLASS_VCS + (i % CLASS_VCS));
      queue(id);
      ids.push_back(id);
    end
    waited = 0;
    done = 0;
    while (waited < 1500 && done != ids.size()) begin
      tick(10);
      waited += 10;
      done = 0;
      foreach (ids[i])
        done += pkts[ids[i]].delivered;
    end
    if (done != ids.size()) begin
      fail($sformatf("packet credit audit: port %0d class %0d sent %0d of %0d one-flit packets with credits held (the neighbor had granted %0d packet credits over all vcs)",
                     out_port, cls, done, ids.size(), ls[out_port].granted_pkts));
      foreach (ids[i])
        if (!pkts[ids[i]].delivered)
          $display("packet credit audit: packet %0d not sent, head at the injection pins in cycle %0d", ids[i], t_pin_in[ids[i]]);
      for (int v = 0; v < NUM_VC; v++)
        $display("packet credit audit: vc %0d, %0d packet and %0d flit credits reached the dut's pins, %0d and %0d used",
                 v, pin_credit(out_port, v, 1), pin_credit(out_port, v, 0), pin_charge(out_port, v, 1), pin_charge(out_port, v, 0));
    end
    extra = gen(src, 1, out_port, (src == LOCAL) ? -1 : cls * CLASS_VCS);
    queue(extra);
    tick(250);
    if (pkts[extra].delivered || t_pin_out[extra] != 0)
      fail($sformatf("packet credit audit: port %0d class %0d sent beyond %0d packet credits per vc", out_port, cls, PKT_GRANT));
    lk[out_port].hold_credit = 0;
    wait_quiet("packet credit audit");
  endtask

  function automatic int pin_credit(int k, int v, bit pkt);
    case (k)
      0: return pkt ? g_link[0].u_link.credited_p[v] : g_link[0].u_link.credited_f[v];
      1: return pkt ? g_link[1].u_link.credited_p[v] : g_link[1].u_link.credited_f[v];
      2: return pkt ? g_link[2].u_link.credited_p[v] : g_link[2].u_link.credited_f[v];
      default: return pkt ? g_link[3].u_link.credited_p[v] : g_link[3].u_link.credited_f[v];
    endcase
  endfunction

  function automatic int pin_charge(int k, int v, bit pkt);
    case (k)
      0: return pkt ? g_link[0].u_link.charged_p[v] : g_link[0].u_link.charged_f[v];
      1: return pkt ? g_link[1].u_link.charged_p[v] : g_link[1].u_link.charged_f[v];
      2: return pkt ? g_link[2].u_link.charged_p[v] : g_link[2].u_link.charged_f[v];
      default: return pkt ? g_link[3].u_link.charged_p[v] : g_link[3].u_link.charged_f[v];
    endcase
  endfunction

  // the neighbor's own credits from the dut, once idle
  task automatic check_idle_credits(string when, int mask = 4'hF);
    for (int k = 0; k < 4; k++)
      if (mask[k] && ls[k].up && (ls[k].credits != NUM_VC * FLIT_GRANT || ls[k].pcredits != NUM_VC * PKT_GRANT))
        fail($sformatf("%s: link %0d idle with %0d flit and %0d packet credits from the dut, expected %0d and %0d",
                       when, k, ls[k].credits, ls[k].pcredits, NUM_VC * FLIT_GRANT, NUM_VC * PKT_GRANT));
  endtask

  real reset_released = 0;
  real core_reset_fell = 0;
  real core_reset_rose = 0;

  // resets; every port refuses from the assertion until ENABLE is written, and with poke set the links and
  // the injection port are offered a packet in every cycle from the first edge in reset
  task automatic core_reset_for(real ns, bit poke = 0);
    clear_of_edges();
    rst_n = 0;
    core_reset_fell = $realtime;
    core_hold = 1;
    pumps_off();
    lossy_all();
    if (poke) begin
      for (int k = 0; k < 4; k++)
        lk[k].poke_cycles = 8;
      lc.poke_cycles = 8;
    end
    #(ns);
    rst_n = 1;
    reset_released = $realtime;
    core_reset_rose = $realtime;
    enable_cfg = 0;
    enable_changed = cycle;
    node_x = 0;
    node_y = 0;
    size_x = 0;
    size_y = 0;
    timeout_cfg = 1024;
    clear_stats();
  endtask

  task automatic start_up();
    for (int k = 0; k < 4; k++) begin
      link_defaults(k);
      lk[k].nb_reset = 1;
    end
    clear_stats();
    #1;
    rst_n = 0;
    presetn = 0;
    repeat (4) @(posedge pclk);
    checks_on = 1;
    #(START_RESET_NS);
    rst_n = 1;
    presetn = 1;
    tick(4);
    for (int k = 0; k < 4; k++)
      lk[k].nb_reset = 0;
    repeat (4) @(posedge pclk);
  endtask

  // both resets at their minimum lengths from the power-up state, each at its own random time
  task automatic start_up_minimum();
    for (int k = 0; k < 4; k++) begin
      link_defaults(k);
      lk[k].nb_reset = 1;
    end
    clear_stats();
    #1;
    fork
      begin
        #(real'(urange(0, 20000)) / 1000.0);
        clear_of_edges();
        rst_n = 0;
        core_hold = 1;
        checks_on = 1;
        #(core_reset_min_ns);
        rst_n = 1;
      end
      begin
        #(real'(urange(0, 20000)) / 1000.0);
        apb_reset_for(APB_RESET_MIN_NS);
      end
    join
    tick(4);
    for (int k = 0; k < 4; k++)
      lk[k].nb_reset = 0;
  endtask

  task automatic apb_reset_for(real ns);
    clear_of_edges();
    presetn = 0;
    #(ns);
    presetn = 1;
    reset_released = $realtime;
  endtask

  task automatic finish_run(bit normal = 1);
    if (normal)
      final_check();
    $display("run %s: %0d packets delivered, %0d killed copies, %0d lost at resets, %0d cycles",
             test, delivered_count, killed_copies, lost_count, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // the routing rules against the table that the reference model wrote
  logic [47:0] route_cases [8192];

  task automatic check_route_table();
    int n;
    route_t r;
    logic [47:0] c;
    for (int i = 0; i < 8192; i++)
      route_cases[i] = '1;
    $readmemh("tests/cases/route_cases.hex", route_cases);
    n = 0;
    for (int i = 0; i < 8192; i++) begin
      c = route_cases[i];
      if (c === '1 || $isunknown(c))
        break;
      r = route_at(int'(c[47:44]), int'(c[43:40]), int'(c[39:36]), int'(c[35:32]), int'(c[31:28]), int'(c[27:24]),
                   int'(c[23:20]), int'(c[19:16]));
      if (int'(r.port) != int'(c[15:12]) || (r.port != 3'(LOCAL) && int'(r.cls) != int'(c[11:8])) || int'(r.error) != int'(c[7:4]))
        fail($sformatf("routing rule differs from the reference model in case %012h", c));
      n++;
    end
    if (n < 1000)
      fail($sformatf("route table has %0d cases", n));
  endtask

  // helpers for the runs
  task automatic wait_delivered(int id, int limit, string what);
    int waited;
    waited = 0;
    while (!pkts[id].delivered && waited < limit) begin
      tick(4);
      waited += 4;
    end
    if (!pkts[id].delivered)
      fail($sformatf("%s: packet %0d not delivered within %0d cycles", what, id, limit));
  endtask

  function automatic int out_flits(int port);
    return (port == LOCAL) ? lst.ej_flits : ls[port].pin_flits;
  endfunction

  task automatic pump_to(int src, int port, int len_lo, int len_hi, int cls = -1, int depth = 6);
    pump[src].on = 1;
    pump[src].port = port;
    pump[src].len_lo = len_lo;
    pump[src].len_hi = len_hi;
    pump[src].cls = cls;
    pump[src].vc = -1;
    pump[src].depth = depth;
    pump[src].err_pct = 0;
    pump[src].kill_pct = 0;
    pump[src].alternate = 0;
    pump[src].idle_until = 0;
  endtask

  // flits per cycle on each output over a window
  task automatic measure(int window, output real rate [5]);
    int flits_before [5];
    for (int p = 0; p < 5; p++)
      flits_before[p] = out_flits(p);
    tick(window);
    for (int p = 0; p < 5; p++)
      rate[p] = real'(out_flits(p) - flits_before[p]) / real'(window);
  endtask

  // workload: every input at full rate, each to its own output
  task automatic run_workload();
    real rate [5];
    real worst;
    configure(2, 2, 4, 4);
    wait_up();
    lc.inj_pct = 100;
    lc.ej_pct = 100;
    any_class = 1;
    pump_to(1, 0, 1, 16, -1, 8);
    pump_to(0, 1, 1, 16, -1, 8);
    pump_to(3, 2, 1, 16, -1, 8);
    pump_to(2, 3, 1, 16, -1, 8);
    pump_to(LOCAL, LOCAL, 1, 16, -1, 8);
    tick(200);
    for (int k = 0; k < 4; k++)
      lk[k].rx_fault_count = 1;
    tick(800);
    for (int p = 0; p < 5; p++)
      rate[p] = 0;
    begin
      int flits_before [5];
      int sent_before [5];
      int window;
      longint start;
      for (int p = 0; p < 5; p++) begin
        flits_before[p] = out_flits(p);
        sent_before[p] = (p == LOCAL) ? lst.inj_flits : ls[p].sent_flits;
      end
      start = cycle;
      tick(1500);
      for (int k = 0; k < 4; k++)
        lk[k].rx_fault_count = 1;
      tick(1500);
      window = int'(cycle - start);
      worst = 1.0;
      for (int p = 0; p < 5; p++) begin
        rate[p] = real'(out_flits(p) - flits_before[p]) / real'(window);
        $display("workload: port %0d moved %0.4f flits per cycle over %0d cycles, and took %0.4f", p, rate[p], window,
                 real'(((p == LOCAL) ? lst.inj_flits : ls[p].sent_flits) - sent_before[p]) / real'(window));
        if (rate[p] < worst)
          worst = rate[p];
      end
    end
    for (int k = 0; k < 4; k++)
      $display("workload: neighbor %0d idle for lack of packets %0d, credits %0d, retry room %0d cycles",
               k, ls[k].idle_empty, ls[k].idle_credit, ls[k].idle_retry);
    $display("FIGURE port_flits_per_cycle %0.4f", worst);
    if (worst < 0.99)
      fail($sformatf("workload: an output moved %0.4f flits per cycle, below 0.99", worst));
    for (int k = 0; k < 4; k++)
      if (ls[k].dut_replays < 2)
        fail($sformatf("workload: link %0d replayed %0d times, the neighbor forced two", k, ls[k].dut_replays));
    pumps_off();
    wait_quiet("workload");
    check_counters("workload", 0, 0, 0, 0);
    check_idle_credits("workload");
  endtask

  // transit: one head at a time over every input and output pair
  task automatic run_transit();
    int worst;
    int id;
    int t;
    int limit;
    check_route_table();
    configure(1, 1, 4, 4);
    wait_up();
    tick(50);
    worst = 0;
    for (int src = 0; src < 5; src++)
      for (int dst = 0; dst < 5; dst++) begin
        id = gen(src, 4, dst);
        if (id == 0)
          continue;
        queue(id);
        wait_delivered(id, 400, "transit");
        tick(30);
        t = int'(t_pin_out[id] - t_pin_in[id]);
        if (src == LOCAL && dst == LOCAL)
          limit = 12;
        else if (src == LOCAL)
          limit = 6;
        else if (dst == LOCAL)
          limit = 8;
        else
          limit = 9;
        $display("transit from port %0d to port %0d: %0d cycles (%s %0d)", src, dst, t,
                 (src == LOCAL && dst == LOCAL) ? "required at most" : "specified", limit);
        if (t > limit)
          fail($sformatf("transit from port %0d to port %0d took %0d cycles, specified %0d", src, dst, t, limit));
        if (t > worst)
          worst = t;
      end
    $display("FIGURE transit_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("transit of %0d cycles exceeds 12", worst));
    wait_quiet("transit");
    check_counters("transit", 0, 0, 0, 0);
  endtask

  // random traffic in two configurations
  task automatic random_phase(int phase, int nx, int ny, int sx, int sy, int cycles);
    int held_link;
    int ack_link;
    configure(nx, ny, sx, sy, 300);
    wait_up();
    $display("random phase %0d: node %0d,%0d rings %0dx%0d", phase, nx, ny, sx + 1, sy + 1);
    for (int k = 0; k < 4; k++) begin
      lk[k].send_pct = urange(60, 100);
      lk[k].drain_pct = urange(50, 100);
      lk[k].tx_fault_pct = 2;
      lk[k].rx_fault_pct = 1;
      lk[k].ack_every = urange(1, 4);
      lk[k].ack_with_nak_pct = 30;
      lk[k].stale_pct = 1;
    end
    lc.inj_pct = urange(60, 100);
    lc.ej_pct = urange(50, 100);
    for (int s = 0; s < 5; s++) begin
      pump_to(s, -1, 1, 16, -1, 4);
      pump[s].err_pct = 3;
      pump[s].kill_pct = (s == LOCAL) ? 0 : 3;
    end
    for (int step = 0; step < cycles / 250; step++) begin
      case (urange(0, 7))
        0: begin
          held_link = urange(0, 3);
          lk[held_link].hold_drain = 1 << urange(0, NUM_VC - 1);
        end
        1: begin
          held_link = urange(0, 3);
          lk[held_link].hold_credit = 1 << urange(0, NUM_VC - 1);
        end
        2: begin
          ack_link = urange(0, 3);
          lk[ack_link].withhold_acks = 1;
        end
        3: lc.ej_pct = urange(10, 100);
        4: for (int k = 0; k < 4; k++) begin
          lk[k].hold_drain = 0;
          lk[k].hold_credit = 0;
          lk[k].withhold_acks = 0;
        end
        5: for (int s = 0; s < 5; s++)
          pump[s].len_hi = urange(1, 16);
        default: ;
      endcase
      tick(250);
    end
    pumps_off();
    for (int k = 0; k < 4; k++) begin
      lk[k].hold_drain = 0;
      lk[k].hold_credit = 0;
      lk[k].withhold_acks = 0;
      lk[k].tx_fault_pct = 0;
      lk[k].rx_fault_pct = 0;
      lk[k].stale_pct = 0;
      lk[k].drain_pct = 100;
      lk[k].send_pct = 100;
    end
    lc.ej_pct = 100;
    lc.inj_pct = 100;
    wait_quiet($sformatf("random phase %0d", phase), 8000);
    check_counters($sformatf("random phase %0d", phase));
    check_idle_credits($sformatf("random phase %0d", phase));
  endtask

  task automatic run_random();
    int configs [6][4];
    int first;
    int second;
    configs[0] = '{0, 0, 3, 4};
    configs[1] = '{3, 2, 3, 2};
    configs[2] = '{1, 2, 2, 5};
    configs[3] = '{2, 3, 15, 15};
    configs[4] = '{4, 0, 5, 3};
    configs[5] = '{0, 4, 6, 4};
    first = urange(0, 5);
    second = (first + urange(1, 5)) % 6;
    random_phase(0, configs[first][0], configs[first][1], configs[first][2], configs[first][3], 2500);
    random_phase(1, configs[second][0], configs[second][1], configs[second][2], configs[second][3], 2500);
    credit_audit(0, LOCAL, (node_x == size_x) ? 1 : 0);
  endtask

  // one vc and one class at full rate
  task automatic burst_check(int src, int dst, int vc, int lens [$], string what);
    int ids [$];
    int flits;
    longint first;
    longint last;
    real rate;
    ids.delete();
    flits = 0;
    foreach (lens[i]) begin
      int id;
      id = gen(src, lens[i], dst, vc);
      if (id == 0) begin
        fail($sformatf("%s: no packet from %0d to %0d on vc %0d", what, src, dst, vc));
        return;
      end
      ids.push_back(id);
      flits += lens[i];
    end
    foreach (ids[i])
      queue(ids[i]);
    foreach (ids[i])
      wait_delivered(ids[i], 1000, what);
    first = t_pin_out[ids[0]];
    last = t_pin_out[ids[ids.size() - 1]] + pkts[ids[ids.size() - 1]].len - 1;
    rate = real'(flits) / real'(last - first + 1);
    $display("%s: %0d flits in %0d packets left in %0d cycles, %0.4f flits per cycle (arrived in %0d cycles)",
             what, flits, ids.size(), last - first + 1, rate,
             t_pin_in[ids[ids.size() - 1]] + pkts[ids[ids.size() - 1]].len - t_pin_in[ids[0]]);
    if (rate < 0.99)
      fail($sformatf("%s: %0.4f flits per cycle, below 0.99", what, rate));
    wait_quiet(what);
  endtask

  // against the specification's single-class throughput at this NUM_VC
  task automatic single_class_check(string what, int port_a, real rate_a, int port_b, real rate_b, real specified);
    real floor;
    floor = (specified >= 1.0) ? 0.99 : specified - 0.03;
    $display("onevc %s packets in one class: port %0d %0.4f, port %0d %0.4f flits per cycle, specified %0.2f",
             what, port_a, rate_a, port_b, rate_b, specified);
    if (rate_a < floor || rate_b < floor)
      fail($sformatf("onevc %s packets in one class: %0.4f and %0.4f flits per cycle, below %0.2f",
                     what, rate_a, rate_b, floor));
  endtask

  task automatic run_onevc();
    int lens [$];
    int total;
    real rate [5];
    configure(1, 1, 4, 4);
    wait_up();
    tick(100);

    // back-to-back one-flit packets on one vc, as many as its packet credits allow
    lens.delete();
    for (int i = 0; i < PKT_GRANT && i < FLIT_GRANT; i++)
      lens.push_back(1);
    burst_check(1, 0, 0, lens, "onevc one-flit burst to port 0");
    burst_check(1, LOCAL, 0, lens, "onevc one-flit burst to the local port");
    burst_check(LOCAL, 0, -1, lens, "onevc one-flit burst from the local port");

    // alternating one-flit and 16-flit packets on one vc, within its flit credits
    lens.delete();
    total = 0;
    for (int i = 0; total < FLIT_GRANT && lens.size() < PKT_GRANT; i++) begin
      int len;
      len = (i % 2 == 1 && total + 16 <= FLIT_GRANT) ? 16 : 1;
      lens.push_back(len);
      total += len;
    end
    burst_check(1, 0, 0, lens, "onevc alternating burst to port 0");

    // back-to-back one-flit packets, then packets of one, two and three flits in turn, on every input lane to the
    // local port; this node sees class 1 arrive on links 1 and 3, the node at the other end of the rings on
    // links 0 and 2
    for (int pattern = 0; pattern < 2; pattern++) begin
      lens.delete();
      total = 0;
      for (int i = 0; lens.size() < PKT_GRANT && total + 3 <= FLIT_GRANT; i++) begin
        lens.push_back((pattern == 1) ? i % 3 + 1 : 1);
        total += lens[i];
      end
      for (int node = 0; node < 2; node++) begin
        configure(1 + 2 * node, 1 + 2 * node, 4, 4);
        for (int k = 0; k < 4; k++)
          for (int v = 0; v < NUM_VC; v++)
            if ((node == 0) ? (vc_class(v) == 0 || k % 2 == 1) : (vc_class(v) == 1 && k % 2 == 0))
              burst_check(k, LOCAL, v, lens, $sformatf("onevc %s burst on link %0d vc %0d",
                                                       (pattern == 0) ? "one-flit" : "one- to three-flit", k, v));
      end
    end
    configure(1, 1, 4, 4);

    // one-flit packets at full rate in one class, through 64-cycle links
    pump_to(LOCAL, 0, 1, 1, 0, 8);
    pump_to(1, LOCAL, 1, 1, 0, 8);
    tick(400);
    measure(1000, rate);
    single_class_check("one-flit", 0, rate[0], LOCAL, rate[LOCAL], (NUM_VC == 8) ? 0.80 : 1.0);
    pumps_off();
    wait_quiet("onevc one-flit");

    // 16-flit packets in one class, then 1 and 16 alternating
    pump_to(1, 0, 16, 16, 0, 8);
    pump_to(LOCAL, 2, 16, 16, 0, 8);
    tick(400);
    measure(1000, rate);
    single_class_check("16-flit", 0, rate[0], 2, rate[2], (NUM_VC == 2) ? 1.0 : (NUM_VC == 4) ? 0.87 : 0.58);
    pump_to(1, 0, 1, 16, 0, 8);
    pump[1].alternate = 1;
    pump_to(LOCAL, 2, 1, 16, 0, 8);
    pump[LOCAL].alternate = 1;
    tick(400);
    measure(1000, rate);
    $display("onevc alternating 1 and 16 flits in class 0: port 0 %0.4f, port 2 %0.4f flits per cycle", rate[0], rate[2]);
    pumps_off();
    wait_quiet("onevc");

    // one-flit packets in both classes of every link, each cycle sent or skipped at random, so that each
    // lane holds only a few descriptors when its first one leaves
    any_class = 1;
    for (int s = 0; s <= 4; s++)
      pump_to(s, -1, 1, 1, -1, 8);
    for (int k = 0; k < 4; k++)
      lk[k].send_pct = 50;
    tick(1200);
    pumps_off();
    any_class = 0;
    for (int k = 0; k < 4; k++)
      lk[k].send_pct = 100;
    wait_quiet("onevc one-flit gaps");
    check_counters("onevc", 0, 0, 0, 0);
    check_idle_credits("onevc");
  endtask

  // errors
  task automatic damage_next(int k, int id, int kind, int flit, int bit_index, int count = 1);
    lk[k].tx_fault_id = id;
    lk[k].tx_fault_kind = kind;
    lk[k].tx_fault_flit = flit;
    lk[k].tx_fault_bit = bit_index;
    lk[k].tx_fault_count = count;
    lk[k].tx_fault_replay_only = 0;
  endtask

  task automatic run_errors();
    int id;
    int id2;
    int rid;
    int naks;
    int targets [4][24];
    int bits [4][24];
    int pos [4];
    int faults_before [4];
    int timeouts_before;
    bit busy;
    int waited;
    int accepted;
    configure(0, 0, 15, 15);
    wait_up();
    tick(50);

    // a CRC failure in descriptor entry 65 of every input lane (at NUM_VC = 2), behind the one-flit packets that
    // took the entries before it since reset. The ejection port is stalled, so the lane holds them and
    // the kill of the entry is read back from the array, not taken from a bypass. The receiver routes
    // every flit as a head, and in a 16 x 16 torus no tail reads as a routing error, which would give
    // its descriptor a kill bit of its own.
    begin
      int deep [4][NUM_VC];
      bit left;
      any_class = 1;
      lc.ej_pct = 0;
      for (int i = 0; i < ((PKT_GRANT > 66) ? 65 : PKT_GRANT - 2); i++)
        for (int k = 0; k < 4; k++)
          for (int v = 0; v < NUM_VC; v++) begin
            id = gen(k, 1, LOCAL, v);
            if (id == 0)
              fail($sformatf("deep nullify: no packet on link %0d vc %0d", k, v));
            queue(id);
          end
      for (int v = 0; v < NUM_VC; v++) begin
        for (int k = 0; k < 4; k++) begin
          deep[k][v] = gen(k, 2, LOCAL, v);
          damage_next(k, deep[k][v], FAULT_DATA, 1, 17);
          queue(deep[k][v]);
        end
        waited = 0;
        do begin
          tick(10);
          waited += 10;
          left = 0;
          for (int k = 0; k < 4; k++)
            if (lk[k].tx_fault_count != 0)
              left = 1;
        end while (left && waited < 3000);
        if (left)
          fail($sformatf("deep nullify: vc %0d packets not sent", v));
        tick(200);
      end
      any_class = 0;
      lc.ej_pct = 100;
      wait_quiet("deep nullify");
      for (int k = 0; k < 4; k++)
        for (int v = 0; v < NUM_VC; v++)
          if (pkts[deep[k][v]].kill_copies != 1)
            fail($sformatf("deep nullify: packet %0d of link %0d vc %0d left killed %0d times, expected once",
                           deep[k][v], k, v, pkts[deep[k][v]].kill_copies));
      $display("errors: deep nullify done at cycle %0d", cycle);
    end
    configure(0, 0, 3, 3);

    // a CRC failure is nullified through to ej_kill, then replayed good
    id = gen(1, 6, LOCAL);
    damage_next(1, id, FAULT_DATA, 3, 17);
    queue(id);
    id2 = gen(0, 6, 2);
    damage_next(0, id2, FAULT_CRC, 5, 5);
    queue(id2);
    rid = gen(1, 3, -1, -1, 1);
    queue(rid);
    queue(gen(LOCAL, 2, -1, -1, 1));
    wait_quiet("nullify");
    if (pkts[id].kill_copies != 1)
      fail($sformatf("nullify: packet %0d left the local port killed %0d times, expected once", id, pkts[id].kill_copies));
    if (pkts[id2].kill_copies != 1)
      fail($sformatf("nullify: packet %0d left port 2 killed %0d times, expected once", id2, pkts[id2].kill_copies));
    check_counters("nullify", 0, 0, 0, 0);
    $display("errors: nullify done at cycle %0d", cycle);

    // a failed replay, recovered by the neighbor's timeout
    naks = ls[3].naks_seen;
    timeouts_before = ls[3].nb_timeouts;
    id = gen(3, 4, LOCAL);
    damage_next(3, id, FAULT_DATA, 2, 40, 2);
    queue(id);
    wait_quiet("failed replay");
    if (ls[3].naks_seen - naks != 1)
      fail($sformatf("failed replay: %0d naks, expected one", ls[3].naks_seen - naks));
    if (ls[3].nb_timeouts - timeouts_before != 1)
      fail($sformatf("failed replay: neighbor timed out %0d times, expected once", ls[3].nb_timeouts - timeouts_before));
    if (pkts[id].kill_copies < 1 || pkts[id].kill_copies > 2)
      fail($sformatf("failed replay: packet %0d killed %0d times", id, pkts[id].kill_copies));
    check_counters("failed replay", 0, 0, 0, 0);
    $display("errors: failed replay done at cycle %0d", cycle);

    // unexpected sequence numbers, ahead and behind
    pump_to(0, -1, 1, 8, -1, 3);
    lk[0].tx_seq_delta = 1;
    lk[0].tx_seq_fault_count = 1;
    tick(700);
    lk[0].tx_seq_delta = -1;
    lk[0].tx_seq_fault_count = 1;
    tick(700);
    lk[0].tx_seq_delta = 517;
    lk[0].tx_seq_fault_count = 1;
    tick(700);
    pumps_off();
    wait_quiet("sequence numbers");
    if (ls[0].seq_faults != 3)
      fail($sformatf("sequence numbers: %0d sent, expected 3", ls[0].seq_faults));
    check_counters("sequence numbers", 0, 0, 0, 0);
    $display("errors: sequence numbers done at cycle %0d", cycle);

    // a nak while class 0 has no credits left; class 1 behind it must still move
    lk[0].hold_drain = (1 << CLASS_VCS) - 1;
    lk[0].hold_credit = (1 << CLASS_VCS) - 1;
    lk[0].rx_fault_low = 1;
    lk[0].rx_fault_low_cls = 0;
    lk[0].rx_fault_count = 1;
    pump_to(LOCAL, 0, 1, 16, 0, 6);
    pump_to(1, 0, 1, 16, 1, 6);
    waited = 0;
    while (lk[0].rx_fault_count != 0 && waited < 3000) begin
      tick(10);
      waited += 10;
    end
    if (lk[0].rx_fault_count != 0)
      fail("class 0 nak: class 0 never ran out of credits");
    tick(150);
    accepted = ls[0].rx_acc_cls1;
    tick(600);
    if (ls[0].rx_acc_cls1 - accepted < 10)
      fail($sformatf("class 0 nak: only %0d class 1 packets moved in 600 cycles behind the replay", ls[0].rx_acc_cls1 - accepted));
    lk[0].hold_drain = 0;
    lk[0].hold_credit = 0;
    lk[0].rx_fault_low = 0;
    pumps_off();
    wait_quiet("class 0 nak");
    check_counters("class 0 nak", 0, 0, 0, 0);
    $display("errors: class 0 nak done at cycle %0d", cycle);
    check_idle_credits("class 0 nak");

    // each of head bits 63:52 flipped on every link, in 1-flit and 16-flit packets, under traffic
    for (int k = 0; k < 4; k++)
      faults_before[k] = ls[k].tx_faults;
    for (int k = 0; k < 4; k++) begin
      for (int b = 52; b < 64; b++)
        for (int j = 0; j < 2; j++) begin
          targets[k][(b - 52) * 2 + j] = (j == 0) ? 1 : 16;
          bits[k][(b - 52) * 2 + j] = b;
        end
      pos[k] = -1;
      pump_to(k, -1, 1, 16, -1, 2);
      lk[k].send_pct = 80;
    end
    pump_to(LOCAL, -1, 1, 16, -1, 2);
    lc.inj_pct = 50;
    waited = 0;
    do begin
      busy = 0;
      for (int k = 0; k < 4; k++) begin
        if (pos[k] >= 0 && pos[k] < 24 && lk[k].tx_fault_count != 0)
          busy = 1;
        else if (pos[k] + 1 < 24) begin
          pos[k]++;
          id = gen(k, targets[k][pos[k]]);
          damage_next(k, id, FAULT_DATA, 0, bits[k][pos[k]]);
          queue(id);
          busy = 1;
        end
      end
      tick(8);
      waited += 8;
    end while (busy && waited < 12000);
    if (busy)
      fail("head bit flips: not finished");
    pumps_off();
    for (int k = 0; k < 4; k++)
      lk[k].send_pct = 100;
    lc.inj_pct = 100;
    wait_quiet("head bit flips");
    for (int k = 0; k < 4; k++)
      if (ls[k].tx_faults - faults_before[k] != 24)
        fail($sformatf("head bit flips: link %0d damaged %0d heads, expected 24", k, ls[k].tx_faults - faults_before[k]));
    check_counters("head bit flips", 0, 0, 0, 0);
    $display("errors: head bit flips done at cycle %0d", cycle);

    // a nak and a damaged replay with the longest timeout; acks withheld on another link
    reg_write(A_TIMEOUT, 4095);
    lk[2].rx_fault_count = 2;
    pump_to(0, 2, 1, 1, -1, 6);
    pump_to(1, 2, 1, 1, -1, 6);
    pump_to(3, 2, 1, 1, 1, 6);
    pump_to(LOCAL, 0, 16, 16, 0, 6);
    pump_to(2, LOCAL, 16, 16, -1, 4);
    lk[0].withhold_acks = 1;
    tick(4400);
    lk[0].withhold_acks = 0;
    tick(400);
    pumps_off();
    wait_quiet("longest timeout", 10000);
    if (ls[2].pin_max_pkts < 120)
      note($sformatf("longest timeout: link 2 reached only %0d unacknowledged packets", ls[2].pin_max_pkts));
    if (ls[0].pin_max_flits < 240)
      note($sformatf("longest timeout: link 0 reached only %0d unacknowledged flits", ls[0].pin_max_flits));
    $display("longest timeout: link 2 held %0d packets, link 0 held %0d flits unacknowledged",
             ls[2].pin_max_pkts, ls[0].pin_max_flits);
    check_counters("longest timeout", 1, 0, 1, 0);
    $display("errors: longest timeout done at cycle %0d", cycle);
    reg_write(A_TIMEOUT, 1024);

    // two CRC errors on a blocked vc: one killed copy, the second dropped
    configure(1, 1, 5, 5);
    lk[0].hold_drain = '1;
    pump_to(LOCAL, 0, 16, 16, 0, 4);
    waited = 0;
    while (waited < 3000 && ls[0].held_flits < CLASS_VCS * FLIT_GRANT) begin
      tick(10);
      waited += 10;
    end
    pumps_off();
    tick(100);
    id = gen(1, 8, 0, -1, 0, 0, 0);
    damage_next(1, id, FAULT_DATA, 4, 9, 2);
    queue(id);
    tick(1200);
    if (pkts[id].delivered || pkts[id].kill_copies != 0)
      fail("blocked vc: the damaged packet left while its output was blocked");
    lk[0].hold_drain = 0;
    wait_quiet("blocked vc");
    if (pkts[id].kill_copies != 1)
      fail($sformatf("blocked vc: packet %0d left killed %0d times, expected once", id, pkts[id].kill_copies));
    check_counters("blocked vc", 1, 0, 1, 0);
    $display("errors: blocked vc done at cycle %0d", cycle);

    // upstream kill in every descriptor entry of every input lane: D one-flit packets and then twice D
    // two-flit packets a lane, killed in turn, so that each entry holds a killed copy and a good one, and
    // takes a kill with its tail once, when its descriptor is already stored. The outputs drain slowly, so
    // that the lanes are deep and those tails meet their entries in the array. At node 0,0 of a 4 x 4 torus
    // only class 1 arrives on links 1 and 3 and only class 0 on links 0 and 2; node 3,3 sees the other half.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0)
        configure(0, 0, 3, 3);
      else
        configure(3, 3, 3, 3);
      for (int k = 0; k < 4; k++)
        lk[k].drain_pct = 40;
      lc.ej_pct = 40;
      for (int i = 0; i < 3 * DESCS; i++)
        for (int k = 0; k < 4; k++)
          for (int v = 0; v < NUM_VC; v++)
            if (vc_class(v) == ((k % 2) ^ pass)) begin
              id = gen(k, (i < DESCS) ? 1 : 2, -1, v, 0, ((i % 2) ^ ((i / DESCS) % 2)) == 1);
              if (id == 0)
                fail($sformatf("kill in every entry: no packet on link %0d vc %0d", k, v));
              queue(id);
            end
      wait_quiet($sformatf("kill in every entry, pass %0d", pass), 8000);
      for (int k = 0; k < 4; k++)
        lk[k].drain_pct = 100;
      lc.ej_pct = 100;
    end
    check_counters("kill in every entry", 1, 0, 1, 0);
    $display("errors: kill in every entry done at cycle %0d", cycle);

    // with acknowledgements withheld, every link fills its retry buffer with 16-flit packets and then its
    // outstanding-packet table with one-flit packets, exactly
    configure(2, 2, 4, 4, 4095);
    for (int len = 16; len >= 1; len -= 15) begin
      bit full;
      for (int k = 0; k < 4; k++) begin
        ls[k].pin_max_flits = 0;
        ls[k].pin_max_pkts = 0;
        lk[k].withhold_acks = 1;
      end
      pump_to(1, 0, len, len, -1, 8);
      pump_to(0, 1, len, len, -1, 8);
      pump_to(3, 2, len, len, -1, 8);
      pump_to(2, 3, len, len, -1, 8);
      waited = 0;
      do begin
        tick(10);
        waited += 10;
        full = 1;
        for (int k = 0; k < 4; k++)
          if ((len == 16) ? (ls[k].pin_max_flits < 256) : (ls[k].pin_max_pkts < 128))
            full = 0;
      end while (!full && waited < 1500);
      pumps_off();
      tick(100);
      for (int k = 0; k < 4; k++)
        if ((len == 16) ? (ls[k].pin_max_flits != 256) : (ls[k].pin_max_pkts != 128))
          fail($sformatf("room: link %0d held %0d flits in %0d packets unacknowledged, expected %s", k,
                         ls[k].pin_max_flits, ls[k].pin_max_pkts, (len == 16) ? "256 flits" : "128 packets"));
      for (int k = 0; k < 4; k++)
        lk[k].withhold_acks = 0;
      wait_quiet("room");
    end
    configure(1, 1, 5, 5);
    check_counters("room", 1, 0, 1, 0);
    $display("errors: room done at cycle %0d", cycle);

    // A neighbor that sends beyond its credits. With output 2 disabled, link 0 fills vc 0 to its credits
    // with 16-flit packets, then sends an 11-flit packet into the reserve and a 6-flit packet, whose head
    // finds 5 free slots and must be refused with a nak. It is replayed once output 2 has drained the vc.
    begin
      int over;
      int naks;
      naks = ls[0].naks_seen;
      reg_write(A_ENABLE, 5'h1B);
      lk[0].credit_excess = 17;
      for (int i = 0; i < FLIT_GRANT / 16; i++)
        queue(gen(0, 16, 2, 0));
      queue(gen(0, 11, 2, 0));
      over = gen(0, 6, 2, 0);
      pkts[over].no_room = 1;
      queue(over);
      waited = 0;
      while (!pkts[over].entered && waited < 1000) begin
        tick(4);
        waited += 4;
      end
      if (!pkts[over].entered)
        fail("overrun: the 6-flit packet was not sent");
      tick(8);
      lk[0].send_pct = 0;
      lk[0].credit_excess = 0;
      tick(200);
      reg_write(A_ENABLE, 5'h1F);
      wait_up();
      tick(300);
      lk[0].send_pct = 100;
      wait_quiet("overrun");
      if (ls[0].naks_seen != naks + 1)
        fail($sformatf("overrun: %0d naks for the refused head, expected 1", ls[0].naks_seen - naks));
    end
    check_counters("overrun", -1, -1, -1, -1);
    $display("errors: overrun done at cycle %0d", cycle);

    // every credit is back
    check_idle_credits("errors");
    credit_audit(0, LOCAL, 0);
    credit_audit(0, 1, 1);
    packet_credit_audit(0, LOCAL, 0);
  endtask

  // link initialization
  task automatic neighbor_reset(int k, int cycles = 4);
    lk[k].nb_reset = 1;
    tick(cycles);
    lk[k].nb_reset = 0;
  endtask

  task automatic run_linkinit();
    longint mark;
    int d_init;
    int l_push;
    int probe;
    int p;
    int q;
    longint t0;
    int seen_i;
    bit covered [18];
    configure(1, 1, 3, 3);
    wait_up();
    for (int s = 0; s < 5; s++)
      pump_to(s, -1, 1, 16, -1, 3);
    tick(400);

    // either end, then both, with a neighbor vc partly full across each reset; the links are independent,
    // so all four go at once from different points of their traffic
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++)
        lk[k].hold_drain = 1 << urange(0, NUM_VC - 1);
      tick(100);
      if (round != 0)
        reg_write(A_ENABLE, 5'h10);
      for (int k = 0; k < 4; k++) begin
        if (round != 1) begin
          lk[k].nb_reset = 1;
          tick(urange(1, 12));
          lk[k].nb_reset = 0;
        end
        tick(urange(1, 20));
      end
      if (round != 0)
        reg_write(A_ENABLE, 5'h1F);
      tick(50);
      wait_up();
      tick(100);
      for (int k = 0; k < 4; k++)
        lk[k].hold_drain = 0;
      tick(50);
    end
    pumps_off();
    wait_quiet("link resets");

    // the neighbor on link 1 resets in each cycle of a 16-flit packet, both ways
    mark = cycle;
    lk[1].nb_reset = 1;
    tick(1);
    lk[1].nb_reset = 0;
    tick(80);
    d_init = int'(t_rx_init_rise[1] - mark);
    wait_up(4'b0010);
    tick(100);
    probe = gen(LOCAL, 16, 1);
    mark = cycle;
    queue(probe);
    wait_delivered(probe, 400, "cut probe");
    l_push = int'(t_pin_out[probe] - mark);
    wait_quiet("cut probe");
    for (int i = 0; i < 18; i++)
      covered[i] = 0;
    for (int i = -1; i <= 16; i++) begin
      longint push_p;
      longint push_q;
      t0 = cycle + 40;
      p = gen(1, 16, LOCAL);
      q = gen(LOCAL, 16, 1);
      push_p = t0 - i;
      push_q = t0 + d_init - l_push - i;
      while (cycle <= t0 + 40) begin
        if (cycle == push_p)
          queue(p);
        if (cycle == push_q)
          queue(q);
        lk[1].nb_reset = (cycle >= t0 && cycle < t0 + 3);
        tick(1);
      end
      lk[1].nb_reset = 0;
      seen_i = (t_pin_out[q] == 0) ? 99 : int'(t_rx_init_rise[1] - t_pin_out[q]);
      if (seen_i >= -1 && seen_i <= 16)
        covered[seen_i + 1] = 1;
      $display("cut sweep: step %0d, the dut saw the neighbor's init in cycle %0d of its packet, the neighbor sent %0d flits",
               i, seen_i, (i < 0) ? 0 : i);
      wait_up(4'b0010);
      wait_quiet($sformatf("cut at flit %0d", i), 3000, 20);
    end
    for (int i = -1; i <= 16; i++)
      if (!covered[i + 1])
        fail($sformatf("cut sweep: the neighbor's init did not reach the dut in cycle %0d of its packet", i));

    // repeated cut-offs on one vc
    pump_to(2, -1, 16, 16, -1, 3);
    pump[2].vc = 0;
    pump[2].cls = -1;
    for (int r = 0; r < 4; r++) begin
      tick(urange(20, 80));
      neighbor_reset(2, urange(1, 5));
      tick(50);
      wait_up(4'b0100);
    end
    tick(300);
    pumps_off();
    wait_quiet("repeated cut-offs");

    // clean traffic afterwards, with exact counters and credits
    clear_counters();
    for (int s = 0; s < 5; s++)
      pump_to(s, -1, 1, 16, -1, 3);
    tick(800);
    pumps_off();
    wait_quiet("after link resets");
    check_counters("after link resets", 0, 0, 0, 0);
    check_idle_credits("after link resets");
    credit_audit(1, LOCAL, (node_x == 0) ? 1 : 0);
  endtask

  // resets
  int refused_max = 0;
  bit trace_resets = $test$plusargs("trace_resets");
  int sweep_refused [3];
  int sweep_taken [3];
  int sweep_lost [3];

  // after a core reset the APB port refuses until the reset has been seen released in the pclk domain
  task automatic wait_apb_served(string what);
    logic [31:0] data;
    bit err;
    int status;
    int waits;
    int refused;
    refused = 0;
    forever begin
      u_apb.transfer(0, 12'(A_ID), 0, data, err, status, waits);
      if (status != 0) begin
        fail($sformatf("%s: a read of ID did not complete", what));
        return;
      end
      if (!err)
        break;
      refused++;
      if (refused > 12) begin
        fail($sformatf("%s: the APB port still refuses after %0d transfers", what, refused));
        return;
      end
    end
    if (data != ID_VALUE)
      fail($sformatf("%s: ID reads %08h", what, data));
    if (refused > refused_max)
      refused_max = refused;
  endtask

  // a write whose setup phase the first pclk edge after the core reset samples: refused, and without effect
  task automatic access_after_core_reset(string what);
    logic [31:0] data;
    bit err;
    int status;
    int waits;
    u_apb.now = 1;
    u_apb.transfer(1, 12'(A_TIMEOUT), 32'd1000, data, err, status, waits);
    if (status != 0)
      fail($sformatf("%s: the write in the first pclk cycle after the reset did not complete", what));
    else if (!err)
      fail($sformatf("%s: the write in the first pclk cycle after the reset completed without pslverr", what));
    wait_apb_served(what);
    reg_expect(A_TIMEOUT, 1024);
  endtask

  // the same after the APB reset alone, which leaves the core as it was, so the write takes effect
  task automatic access_after_apb_reset(string what, logic [31:0] value);
    logic [31:0] data;
    bit err;
    int status;
    int waits;
    u_apb.now = 1;
    u_apb.transfer(1, 12'(A_TIMEOUT), value, data, err, status, waits);
    if (status != 0)
      fail($sformatf("%s: the write in the first pclk cycle after the reset did not complete", what));
    else if (err)
      fail($sformatf("%s: the write in the first pclk cycle after the reset completed with pslverr", what));
    else
      mirror_write(A_TIMEOUT, value);
    reg_expect(A_TIMEOUT, timeout_cfg);
  endtask

  task automatic check_reset_values(string what);
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_ENABLE, 0);
    reg_expect(A_NODE, 0);
    reg_expect(A_RING, 0);
    reg_expect(A_TIMEOUT, timeout_cfg);
    reg_expect(A_BIST_STATUS, 0);
    reg_expect(A_STATUS, 0, 32'h0F);
    for (int p = 0; p < 5; p++)
      for (int i = 0; i < 6; i++)
        reg_expect(counter_addr(p, i), 0);
  endtask

  task automatic traffic_on();
    for (int s = 0; s < 5; s++)
      pump_to(s, -1, 1, 16, -1, 3);
  endtask

  function automatic int link_inits();
    int n;
    n = 0;
    for (int k = 0; k < 4; k++)
      n += ls[k].init_rises;
    return n;
  endfunction

  // pclk cycles of a register write, from the edge before its setup phase to its completion
  task automatic write_length(output int length);
    logic [31:0] data;
    bit err;
    int status;
    int waits;
    @(posedge pclk);
    length = u_apb.pclk_count;
    u_apb.transfer(1, 12'(A_NODE), 32'h11, data, err, status, waits);
    length = u_apb.pclk_count - length;
  endtask

  // one kind of reset (0 core, 1 APB, 2 both) at its minimum length, started in each clk cycle from the pclk
  // edge before a register write's setup phase to six pclk cycles after its completion, so that it meets
  // every pclk cycle of the write and every clk cycle of the handshake behind it. The old and new values
  // differ in every bit, so a partial write shows.
  task automatic reset_sweep(int kind, int length);
    string name;
    int steps;
    name = (kind == 0) ? "core" : (kind == 1) ? "APB" : "both";
    steps = int'((real'(length + 6) * PCLK_PERIOD_NS) / period_ns) + 2;
    sweep_refused[kind] = 0;
    sweep_taken[kind] = 0;
    sweep_lost[kind] = 0;
    for (int m = 0; m < steps; m++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      bit err;
      int status;
      int waits;
      real start;
      real first_edge;
      real at;
      real done;
      int skew;
      bit now;
      bit written;
      real began;
      string what;
      old_value = 32'(urange(12'h200, 12'hDFF));
      if (old_value == 32'd1024 || old_value == 32'h0BFF)
        old_value++;
      new_value = 32'hFFF ^ old_value;
      reg_write(A_TIMEOUT, old_value);
      @(posedge pclk);
      start = $realtime;
      first_edge = period_ns / 2.0 + period_ns * $ceil((start - period_ns / 2.0) / period_ns);
      at = first_edge + real'(m - 1) * period_ns + 0.3 + real'(urange(0, int'((period_ns - 1.3) * 1000.0))) / 1000.0;
      if (at <= start)
        continue;
      skew = urange(-5000, 5000);
      what = $sformatf("%s reset in clk cycle %0d of a write (%0.2f ns after the edge before its setup)", name, m - 1, at - start);
      fork
        u_apb.transfer(1, 12'(A_TIMEOUT), new_value, data, err, status, waits);
        begin
          #(at - start);
          case (kind)
            0: core_reset_for(core_reset_min_ns);
            1: apb_reset_for(APB_RESET_MIN_NS);
            default: fork
              begin
                #(real'((skew < 0) ? -skew : 0) / 1000.0);
                core_reset_for(core_reset_min_ns);
              end
              begin
                #(real'((skew > 0) ? skew : 0) / 1000.0);
                apb_reset_for(APB_RESET_MIN_NS);
              end
            join
          endcase
        end
      join
      done = u_apb.done_at;
      written = (status == 0 && !err);
      began = u_apb.started_at;
      if (status != 0)
        done = 0;

      // the write that the reset met
      if (kind == 0 && status != 0)
        fail($sformatf("%s: the write did not complete", what));
      if (status == 0 && err && (done < at - 0.5 || kind == 1))
        fail($sformatf("%s: the write completed with pslverr, though no core reset came before it", what));
      if (written && kind != 1 && began < core_reset_rose && core_reset_fell < done - PCLK_PERIOD_NS)
        fail($sformatf("%s: the write, in progress since %0.2f ns, completed without pslverr %0.2f ns after the core reset fell",
                       what, began - start, done - core_reset_fell));
      if (status == 0 && err)
        sweep_refused[kind]++;

      if (trace_resets)
        $display("trace %s: write began %0.2f, %s %0.2f, pslverr %0d", what, began - start,
                 (status == 0) ? "done" : "aborted", done - start, err);

      // the first access after it, from the first pclk cycle after the release where the bus is free
      now = (reset_released == $realtime);
      u_apb.now = now;
      u_apb.transfer(0, 12'(A_ID), 0, data, err, status, waits);
      if (status != 0)
        fail($sformatf("%s: the next read did not complete", what));
      else if (kind == 1 && err)
        fail($sformatf("%s: the next read completed with pslverr", what));
      else if (kind == 0 && now && !err)
        fail($sformatf("%s: the read in the first pclk cycle after the reset completed without pslverr", what));
      else if (!err && data != ID_VALUE)
        fail($sformatf("%s: the next read of ID gave %08h", what, data));

      // the outcome in the register
      if (kind == 1) begin
        reg_read(A_TIMEOUT, data);
        if (data == new_value)
          sweep_taken[kind]++;
        if (written && done < at && data != new_value)
          fail($sformatf("%s: TIMEOUT reads %03h after the write of %03h completed", what, data, new_value));
        else if (data != old_value && data != new_value)
          fail($sformatf("%s: TIMEOUT reads %03h, neither the old %03h nor the new %03h", what, data, old_value, new_value));
        mirror_write(A_TIMEOUT, data);
      end else begin
        wait_apb_served(what);
        // a write that began after the core reset ended and was served takes effect
        reg_expect(A_TIMEOUT, (written && began > core_reset_rose) ? new_value : 1024);
        if (written && began > core_reset_rose)
          mirror_write(A_TIMEOUT, new_value);
      end
    end
    $display("resets: %s reset swept over %0d clk cycles of a %0d-cycle write, which was refused %0d times%s",
             name, steps, length, sweep_refused[kind],
             (kind == 1) ? $sformatf(" and took effect %0d times", sweep_taken[kind]) : "");
  endtask

  // until every link has sent a flit in each of the last n cycles
  task automatic wait_streaming(int n, string what);
    int run [4];
    int waited;
    bit all;
    for (int k = 0; k < 4; k++)
      run[k] = 0;
    waited = 0;
    do begin
      tick(1);
      waited++;
      all = 1;
      for (int k = 0; k < 4; k++) begin
        run[k] = tx_valid[k] ? run[k] + 1 : 0;
        if (run[k] < n)
          all = 0;
      end
    end while (!all && waited < 1000);
    if (!all)
      fail($sformatf("%s: the links did not stream, the last %0d %0d %0d %0d cycles had a flit", what, run[0], run[1],
                     run[2], run[3]));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit err;
    int status;
    int waits;
    int length;
    int inits;

    // both resets at their minimum lengths from the power-up state, then accesses as soon as they are served
    wait_apb_served("power-up resets");
    check_reset_values("power-up resets");
    configure(1, 1, 3, 3);
    wait_up();
    traffic_on();
    tick(800);

    // the core reset alone in mid-traffic, with a packet offered on every link and on injection and an APB
    // write in the first cycle after it; the neighbor on link 0 then sends while its link is down
    #(real'(urange(0, 7000)) / 1000.0);
    core_reset_for(core_reset_min_ns, 1);
    access_after_core_reset("core reset");
    lk[0].send_while_down = 1;
    tick(200);
    clear_stats();
    check_reset_values("core reset");
    tick(300);
    for (int p = 0; p < 5; p++)
      for (int i = 0; i < 6; i++)
        reg_expect(counter_addr(p, i), 0);
    lk[0].send_while_down = 0;
    configure(1, 1, 3, 3);
    wait_up();
    traffic_on();
    tick(600);

    // the APB reset alone in mid-traffic, with an APB write in the first cycle after it, then in each cycle
    // of a write; registers, counters, traffic and links stay as they were
    inits = link_inits();
    @(posedge pclk);
    #(real'(urange(0, 19000)) / 1000.0);
    apb_reset_for(APB_RESET_MIN_NS);
    access_after_apb_reset("APB reset", 1000);
    reg_expect(A_ENABLE, 32'h1F);
    reg_expect(A_NODE, 32'h11);
    reg_expect(A_RING, 32'h33);
    write_length(length);
    $display("resets: a register write takes %0d pclk cycles", length);
    reset_sweep(1, length);
    pumps_off();
    wait_quiet("APB resets in traffic");
    check_counters("APB resets in traffic", 0, 0, 0, 0);
    check_idle_credits("APB resets in traffic");
    if (link_inits() != inits)
      fail($sformatf("APB resets in traffic: the links reinitialized %0d times", link_inits() - inits));
    reg_expect(A_ENABLE, 32'h1F);
    reg_expect(A_NODE, 32'h11);
    reg_expect(A_RING, 32'h33);

    // both resets at their minimum lengths from a random point of traffic and of an APB write
    traffic_on();
    tick(urange(200, 600));
    fork
      u_apb.transfer(1, 12'(A_NODE), 32'h11, data, err, status, waits);
      begin
        #(real'(urange(0, 100000)) / 1000.0);
        fork
          begin
            #(real'(urange(0, 20000)) / 1000.0);
            core_reset_for(core_reset_min_ns, 1);
          end
          begin
            #(real'(urange(0, 20000)) / 1000.0);
            apb_reset_for(APB_RESET_MIN_NS);
          end
        join
      end
    join
    u_apb.now = (reset_released == $realtime);
    u_apb.transfer(0, 12'(A_ID), 0, data, err, status, waits);
    if (status != 0)
      fail("both resets: the first read did not complete");
    else if (!err && data != ID_VALUE)
      fail($sformatf("both resets: the first read of ID gave %08h", data));
    wait_apb_served("both resets");
    tick(200);
    clear_stats();
    check_reset_values("both resets");
    configure(1, 1, 3, 3);
    wait_up();
    traffic_on();
    tick(500);
    pumps_off();
    wait_quiet("both resets in traffic");
    check_counters("both resets in traffic", 0, 0, 0, 0);

    // the core reset alone while every link streams 16-flit packets straight through on one VC, so that it
    // meets a buffer read of that VC on every input, once for each VC; the same streams then run again.
    // Node 3,3 of an 8 x 8 torus passes traffic straight through in both directions of both rings.
    for (int v = 0; v < NUM_VC; v++) begin
      configure(3, 3, 7, 7);
      wait_up();
      any_class = 1;
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 4; k++) begin
          pump_to(k, k ^ 1, 16, 16, -1, 4);
          pump[k].vc = v;
        end
        wait_streaming(16, $sformatf("streams on vc %0d", v));
        if (round == 0) begin
          #(real'(urange(0, 7000)) / 1000.0);
          core_reset_for(core_reset_min_ns);
          wait_apb_served($sformatf("core reset in streams on vc %0d", v));
          tick(50);
          clear_stats();
          configure(3, 3, 7, 7);
          wait_up();
        end
      end
      any_class = 0;
      pumps_off();
      wait_quiet($sformatf("core reset in streams on vc %0d", v));
    end

    // the core reset alone and both together in each cycle of a write
    reset_sweep(0, length);
    reset_sweep(2, length);
    $display("resets: after a core reset the APB port refused at most %0d further reads", refused_max);

    // and traffic once more
    tick(200);
    clear_stats();
    configure(1, 1, 3, 3);
    wait_up();
    traffic_on();
    tick(1000);
    pumps_off();
    wait_quiet("after resets");
    check_counters("after resets", 0, 0, 0, 0);
    check_idle_credits("after resets");
  endtask

  // registers, enables and BIST
  task automatic run_regs();
    int unused [10] = '{12'h020, 12'h024, 12'h0FC, 12'h118, 12'h11C, 12'h1A0, 12'h7FC, 12'hFFC, 12'h002, 12'h101};
    logic [31:0] data;
    logic [31:0] count;
    bit done;
    int id;
    int waited;
    int stored [$];
    int moved [5];
    longint started;
    longint last_busy;
    check_reset_values("reset");
    reg_expect(A_STATUS, 32'h1F0);
    reg_expect(A_NODE, 0);

    // read-write fields and undefined addresses
    reg_write(A_ENABLE, 32'hFFFF_FFE0);
    reg_expect(A_ENABLE, 0);
    reg_write(A_NODE, 32'hFFFF_FFFF);
    reg_expect(A_NODE, 32'hFF);
    reg_write(A_RING, 32'hFFFF_FF5A);
    reg_expect(A_RING, 32'h5A);
    reg_write(A_TIMEOUT, 127, 1);
    reg_expect(A_TIMEOUT, 1024);
    reg_write(A_TIMEOUT, 0, 1);
    reg_write(A_TIMEOUT, 128);
    reg_expect(A_TIMEOUT, 128);
    reg_write(A_TIMEOUT, 4095);
    reg_expect(A_TIMEOUT, 4095);
    reg_write(A_TIMEOUT, 1024);
    begin
      bit err;
      apb_access(1, A_ID, 32'h0, data, err);
      apb_access(1, A_STATUS, 32'hFFFF_FFFF, data, err);
      apb_access(1, A_BIST_STATUS, 32'hFFFF_FFFF, data, err);
    end
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_BIST_STATUS, 0);
    foreach (unused[i]) begin
      reg_read(unused[i], data, 1);
      reg_write(unused[i], 32'h5A5A_5A5A, 1);
    end
    for (int p = 0; p < 5; p++)
      for (int i = 0; i < 6; i++) begin
        reg_write(counter_addr(p, i), 32'hABCD_0000 | 32'(p * 16 + i + 1));
        reg_expect(counter_addr(p, i), (p == LOCAL && i == 4) ? 0 : 32'(p * 16 + i + 1));
      end
    clear_counters();
    reg_expect(A_NODE, 32'hFF);

    // disabled ports: init held, nothing stored, no credits
    configure(1, 1, 3, 3, 1024, 0);
    lk[2].send_while_down = 1;
    for (int s = 0; s < 5; s++)
      pump_to(s, -1, 1, 8, -1, 2);
    tick(600);
    for (int p = 0; p < 5; p++)
      for (int i = 0; i < 6; i++)
        reg_expect(counter_addr(p, i), 0);
    reg_expect(A_STATUS, 32'h1F0);
    lk[2].send_while_down = 0;
    reg_write(A_ENABLE, 32'h1F);
    wait_up();
    tick(800);
    reg_expect(A_STATUS, 32'h0F, 32'h0F);

    // counters saturate
    pumps_off();
    wait_quiet("enables");
    check_counters("enables", 0, 0, 0, 0);
    reg_write(counter_addr(LOCAL, 0), 32'hFFFD);
    for (int i = 0; i < 5; i++)
      send(LOCAL, 1, LOCAL);
    wait_quiet("saturation");
    reg_expect(counter_addr(LOCAL, 0), 32'hFFFF);
    reg_write(counter_addr(LOCAL, 0), 32'(lst.heads));

    // the local port is not idle while its ejection queue holds flits
    lc.ej_pct = 0;
    for (int i = 0; i < 3; i++)
      void'(send(2, 4, LOCAL));
    tick(150);
    reg_read(A_STATUS, data);
    if (data[8])
      fail($sformatf("STATUS %03h shows the local port idle while its ejection queue holds packets", data));
    lc.ej_pct = 100;
    wait_quiet("ejection held");
    reg_expect(A_STATUS, 32'h1FF);

    // a counter written while its event occurs keeps the written value
    pump_to(LOCAL, LOCAL, 1, 1, -1, 8);
    tick(200);
    count = 32'(lst.heads);
    reg_write(counter_addr(LOCAL, 0), 32'h100);
    data = 32'(lst.heads);
    reg_read(counter_addr(LOCAL, 0), count);
    if (count < 32'h100 || count > 32'h100 + 32'(lst.heads) - data + 32'd40)
      fail($sformatf("counter written under traffic reads %08h", count));
    pumps_off();
    wait_quiet("counter write");
    reg_write(counter_addr(LOCAL, 0), 32'(lst.heads));
    check_counters("counter write", 0, 0, 0, 0);

    // BIST refused on every enabled port, alone and all together; traffic unchanged
    traffic_on();
    tick(300);
    for (int p = 0; p < 4; p++)
      reg_write(A_BIST_START, 32'(1 << p), 1);
    reg_write(A_BIST_START, 32'hF, 1);
    tick(200);
    reg_expect(A_BIST_STATUS, 0);
    pumps_off();
    wait_quiet("BIST refused on enabled ports");
    check_counters("BIST refused on enabled ports", 0, 0, 0, 0);
    check_idle_credits("BIST refused on enabled ports");

    // port 1 fills with packets for a blocked output; once its neighbor has every packet acknowledged, the
    // port is disabled, which leaves them stored
    lk[0].hold_drain = '1;
    pump_to(1, 0, 16, 16, -1, 6);
    waited = 0;
    while (waited < 3000 && ls[0].held_flits < CLASS_VCS * FLIT_GRANT) begin
      tick(10);
      waited += 10;
    end
    tick(300);
    pumps_off();
    waited = 0;
    while (waited < 1000 && ls[1].retry_pending != 0) begin
      tick(10);
      waited += 10;
    end
    stored.delete();
    for (int i = 1; i < next_id; i++)
      if (pkts[i].src == 1 && pkts[i].entered && !pkts[i].delivered && !pkts[i].lossy)
        stored.push_back(i);
    if (ls[1].retry_pending != 0 || stored.size() < 2)
      fail($sformatf("port 1 holds %0d acknowledged packets behind the blocked output, %0d more unacknowledged",
                     stored.size(), ls[1].retry_pending));
    reg_write(A_ENABLE, 32'h1D);
    tick(100);
    reg_read(A_STATUS, data);
    if (data[5])
      fail("port 1 holds packets for a blocked output, but STATUS shows it idle");

    // BIST refused on the disabled port that is not idle
    reg_write(A_BIST_START, 32'h2, 1);
    reg_expect(A_BIST_STATUS, 0);

    // the stored packets drain through the disabled port and arrive intact
    lk[0].hold_drain = 0;
    waited = 0;
    do begin
      tick(50);
      waited += 50;
      reg_read(A_STATUS, data);
    end while (!data[5] && waited < 4000);
    if (!data[5])
      fail("port 1 never became idle");
    foreach (stored[i])
      wait_delivered(stored[i], 400, "stored in disabled port 1");
    foreach (stored[i])
      if (!pkts[stored[i]].delivered || pkts[stored[i]].kill_copies != 0)
        fail($sformatf("packet %0d, stored in disabled port 1, %s", stored[i],
                       pkts[stored[i]].delivered ? "left killed" : "never left"));
    $display("regs: %0d packets stored in disabled port 1 drained intact", stored.size());

    // BIST passes on the disabled, idle port while the other three links and the local port carry traffic
    // that avoids it. Its neighbor sends while it waits for the handshake, and none of that may be stored.
    pump_to(0, 3, 1, 16, -1, 3);
    pump_to(3, 2, 1, 16, -1, 3);
    pump_to(2, LOCAL, 1, 16, -1, 3);
    pump_to(LOCAL, 0, 1, 16, -1, 3);
    pump_to(1, -1, 1, 16, -1, 2);
    lk[1].send_while_waiting = 1;
    tick(100);
    for (int p = 0; p < 5; p++)
      moved[p] = out_flits(p);
    reg_write(A_BIST_START, 32'h3, 1);
    reg_expect(A_BIST_STATUS, 0);
    reg_write(A_BIST_START, 32'h2);
    started = cycle;
    reg_read(A_BIST_STATUS, data);
    if (!data[9] && !data[1])
      fail($sformatf("BIST_STATUS %08h after a start", data));
    reg_write(A_BIST_START, 32'h2, data[9]);
    tick(300);
    lk[1].send_while_waiting = 0;
    pump[1].on = 0;
    tick(80);

    // an enable written while the BIST runs is stored, and the link stays in init until the BIST ends
    reg_read(A_BIST_STATUS, data);
    if (!data[9])
      fail($sformatf("BIST_STATUS %08h, the BIST ended before the enable could be written", data));
    reg_write(A_ENABLE, 32'h1F);
    reg_expect(A_ENABLE, 32'h1F);
    last_busy = 0;
    waited = 0;
    do begin
      reg_read(A_BIST_STATUS, data);
      if (data[9])
        last_busy = cycle;
      if (data[9] && ls[1].init_fall > started)
        fail($sformatf("port 1 left init in cycle %0d, while its BIST still ran in cycle %0d", ls[1].init_fall, cycle));
      tick(40);
      waited += 40;
    end while (data[9] && waited < 30000);
    if (data[9] || !data[1] || data[5])
      fail($sformatf("BIST of port 1: BIST_STATUS %08h", data));
    $display("regs: BIST of port 1 ran from cycle %0d to about %0d", started, last_busy);
    for (int p = 0; p < 5; p++)
      if (p != 1 && out_flits(p) - moved[p] < 200)
        fail($sformatf("BIST of port 1: output %0d moved only %0d flits meanwhile", p, out_flits(p) - moved[p]));
    wait_up(4'b0010);

    // the port returns through the link handshake and carries traffic both ways
    reg_expect(A_BIST_STATUS, 32'h2);
    traffic_on();
    pump_to(1, -1, 1, 16, -1, 3);
    pump_to(LOCAL, 1, 1, 16, -1, 3);
    tick(800);
    pumps_off();
    wait_quiet("BIST");
    check_counters("BIST", 0, 0, 0, 0);
    check_idle_credits("BIST");
    reg_expect(A_BIST_STATUS, 32'h2);

    // every partition's BIST at once, with every link disabled and idle
    reg_write(A_ENABLE, 32'h10);
    waited = 0;
    do begin
      tick(20);
      waited += 20;
      reg_read(A_STATUS, data);
    end while (data[7:4] != 4'hF && waited < 2000);
    reg_write(A_BIST_START, 32'hF);
    waited = 0;
    do begin
      tick(100);
      waited += 100;
      reg_read(A_BIST_STATUS, data);
    end while (data[11:8] != 0 && waited < 30000);
    if (data[11:0] != 12'h00F)
      fail($sformatf("BIST of every partition: BIST_STATUS %08h", data));
    reg_write(A_ENABLE, 32'h1F);
    wait_up();
    traffic_on();
    tick(400);
    pumps_off();
    wait_quiet("after BIST of every partition");
    check_counters("after BIST of every partition", 0, 0, 0, 0);
  endtask

  // a long packet against a stream of short ones at a congested output
  task automatic run_starve();
    int id;
    int limit;
    configure(1, 1, 3, 3);
    wait_up();
    tick(50);
    limit = 2500;
    for (int round = 0; round < 2; round++) begin
      lk[0].drain_pct = 30;
      if (round == 0) begin
        pump_to(LOCAL, 0, 1, 1, 0, 8);
        tick(400);
        id = send(1, 16, 0, -1, 0);
      end else begin
        pump_to(1, 0, 1, 1, 0, 8);
        pump_to(3, LOCAL, 1, 1, -1, 8);
        lc.ej_pct = 40;
        tick(400);
        id = send(LOCAL, 16, 0, -1, 0);
      end
      wait_delivered(id, limit, $sformatf("starve round %0d", round));
      if (pkts[id].delivered)
        $display("starve round %0d: 16-flit packet delivered %0d cycles after it entered",
                 round, pkts[id].t_deliver - pkts[id].t_enter);
      pumps_off();
      lk[0].drain_pct = 100;
      lc.ej_pct = 100;
      wait_quiet("starve");
    end

    // a 16-flit packet from every input lane that this node sees, all to the congested ejection port at
    // once, against one-flit streams from two links
    lc.ej_pct = 40;
    pump_to(0, LOCAL, 1, 1, -1, 8);
    pump_to(2, LOCAL, 1, 1, -1, 8);
    tick(300);
    begin
      int ids [$];
      for (int k = 0; k < 4; k++)
        for (int v = 0; v < NUM_VC; v++)
          if (vc_class(v) == 0 || k % 2 == 1)
            ids.push_back(send(k, 16, LOCAL, v));
      ids.push_back(send(LOCAL, 16, LOCAL));
      foreach (ids[i])
        wait_delivered(ids[i], limit, $sformatf("starve, all lanes, packet %0d", ids[i]));
    end
    pumps_off();
    lc.ej_pct = 100;
    wait_quiet("starve lanes");

    // a one-flit stream on each input lane alone to the congested ejection port, against a 16-flit packet
    // from another link, so that every lane must give way to a room claimed by another. The local port
    // holds link heads off by itself, so its packet would not need the claim.
    lc.ej_pct = 40;
    for (int k = 0; k <= 4; k++)
      for (int v = 0; v < ((k == LOCAL) ? 1 : NUM_VC); v++)
        if (k == LOCAL || vc_class(v) == 0 || k % 2 == 1) begin
          pump_to(k, LOCAL, 1, 1, -1, 8);
          pump[k].vc = (k == LOCAL) ? -1 : v;
          tick(100);
          id = send((k == 0) ? 1 : 0, 16, LOCAL);
          wait_delivered(id, limit, $sformatf("starve, 16-flit packet against a stream on input %0d vc %0d", k, v));
          pumps_off();
        end
    lc.ej_pct = 100;
    wait_quiet("starve, lanes alone");

    // Routing reads the destination alone, so a packet can turn back out of the link it came in on, as
    // after a change of the node's place in the torus. At node 0,0 a 16-flit packet on each lane turns
    // back against one-flit streams from the other link of its ring and from the local port, so that it
    // must claim the room of its own link's output for itself. Links 1 and 3 cross the wrap link there,
    // so their packets leave in class 1. A class-1 packet that turns back on link 0 or 2 does not, and
    // must leave in class 0.
    configure(0, 0, 3, 3);
    for (int k = 0; k < 4; k++)
      for (int v = 0; v < NUM_VC; v++) begin
        id = new_packet(k, v, (k < 2) ? ((k == 0) ? 1 : 3) : 0, (k < 2) ? 0 : ((k == 2) ? 1 : 3), 16, vc_class(v));
        if (pkts[id].exp_port != k)
          fail($sformatf("starve: packet %0d from link %0d is routed to port %0d", id, k, pkts[id].exp_port));
        lk[k].drain_pct = 10;
        pump_to(k ^ 1, k, 1, 1, pkts[id].exp_cls, 8);
        pump_to(LOCAL, k, 1, 1, pkts[id].exp_cls, 8);
        tick(400);
        queue(id);
        wait_delivered(id, limit, $sformatf("starve, 16-flit packet turning back on link %0d vc %0d", k, v));
        pumps_off();
        lk[k].drain_pct = 100;
      end
    wait_quiet("starve, turning back");
    configure(1, 1, 3, 3);

    // streams of 16-flit packets from every link that reaches a congested output in one class, against
    // one-flit packets from the local port; no input may starve. Node 1,1 sends class 0 out of links 2 and 3, node 3,3 class 1 out of its wrap link 2 and
    // node 0,0 class 1 out of its wrap link 3.
    for (int round = 0; round < 4; round++) begin
      int out;
      int cls;
      int taken_start [5];
      int taken_end [5];
      out = (round % 2 == 0) ? 2 : 3;
      cls = (round < 2) ? 0 : 1;
      if (round == 2)
        configure(3, 3, 3, 3);
      else if (round == 3)
        configure(0, 0, 3, 3);
      lk[out].drain_pct = 30;
      for (int k = 0; k < 4; k++)
        if (k != out)
          pump_to(k, out, 16, 16, cls, 4);
      pump_to(LOCAL, out, 1, 1, cls, 8);
      tick(300);
      for (int k = 0; k <= 4; k++)
        taken_start[k] = src_rd[k];
      tick(1500);
      for (int k = 0; k <= 4; k++)
        taken_end[k] = src_rd[k];
      $display("starve: 16-flit packets to port %0d in class %0d in 1500 cycles, by input: %0d %0d %0d %0d %0d", out, cls,
               taken_end[0] - taken_start[0], taken_end[1] - taken_start[1], taken_end[2] - taken_start[2],
               taken_end[3] - taken_start[3], taken_end[4] - taken_start[4]);
      for (int k = 0; k <= 4; k++)
        if (k != out && pump[k].idle_until == 0 && taken_end[k] == taken_start[k])
          fail($sformatf("starve: input %0d moved %0d 16-flit packets to port %0d in class %0d in 1500 cycles",
                         k, taken_end[k] - taken_start[k], out, cls));
      pumps_off();
      lk[out].drain_pct = 100;
      wait_quiet($sformatf("starve, port %0d class %0d", out, cls));
    end

    // a 16-flit packet waits on each input lane for room that a held neighbor frees later: seven 16-flit
    // packets ahead of it on its lane take all the credits of its output class. On a ring of 8, node 1,1
    // sees class 1 go straight through on links 1 and 3, and class 0 on every link.
    configure(1, 1, 7, 7);
    begin
      int ids [$];
      int lanes [$];
      for (int k = 0; k < 4; k++)
        lk[k].hold_drain = '1;
      for (int k = 0; k <= 4; k++)
        for (int v = 0; v < ((k == LOCAL) ? 1 : NUM_VC); v++)
          if (k == LOCAL || vc_class(v) == 0 || k % 2 == 1) begin
            int out;
            out = (k == LOCAL) ? 0 : (k ^ 1);
            for (int i = 0; i < FLIT_GRANT / 16; i++)
              void'(send(k, 16, out, (k == LOCAL) ? -1 : v, (k == LOCAL) ? -1 : vc_class(v)));
            ids.push_back(send(k, 16, out, (k == LOCAL) ? -1 : v, (k == LOCAL) ? -1 : vc_class(v)));
            lanes.push_back(k * 8 + v);
          end
      tick(600);
      foreach (ids[i])
        if (t_pin_out[ids[i]] != 0)
          fail($sformatf("starve: the last packet of input %0d vc %0d left before its output had room", lanes[i] / 8, lanes[i] % 8));
      for (int k = 0; k < 4; k++)
        lk[k].hold_drain = 0;
      foreach (ids[i])
        wait_delivered(ids[i], limit, $sformatf("starve, input %0d vc %0d waiting for room", lanes[i] / 8, lanes[i] % 8));
    end
    wait_quiet("starve, room");
    check_counters("starve", 0, 0, 0, 0);
    check_idle_credits("starve");
  endtask

  // injection framing faults and header flips
  function automatic int framed(int len, int framing, int sent, int want_port = -1);
    int id;
    id = gen(LOCAL, len, want_port);
    pkts[id].framing = framing;
    pkts[id].sent_flits = sent;
    if (framing == FRAME_EARLY) begin
      pkts[id].expect_kill = 1;
      pkts[id].valid_flits = sent;
    end else if (framing == FRAME_LATE) begin
      pkts[id].expect_kill = 1;
    end else if (framing == FRAME_NO_HEAD) begin
      pkts[id].forbidden = 1;
    end
    return id;
  endfunction

  // the local port disabled in mid-packet, with a link packet waiting for the same output
  task automatic disable_mid_packet();
    int id;
    int other;
    int taken;
    int waited;
    int pct;
    longint enabled;
    logic [31:0] status;
    pct = lc.inj_pct;
    lc.inj_pct = 30;
    taken = lst.inj_flits;
    id = send(LOCAL, 16, 3);

    // the source goes quiet while its third flit is offered, so that exactly three are taken
    waited = 0;
    while (!(lst.inj_flits == taken + 2 && u_local.offering) && waited < 400) begin
      tick();
      waited++;
    end
    lc.inj_pct = 0;
    while (lst.inj_flits < taken + 3 && waited < 400) begin
      tick();
      waited++;
    end
    tick(2);
    if (lst.inj_flits != taken + 3)
      fail($sformatf("local disable: %0d flits of packet %0d taken before the disable, expected 3", lst.inj_flits - taken, id));

    // disabled with the packet open
    reg_write(A_ENABLE, 32'h0F);
    other = send(0, 4, 3);
    tick(100);
    reg_read(A_STATUS, status);
    if (status[8])
      fail("local disable: the local port reads idle with a packet open");
    if (pkts[id].delivered || pkts[other].delivered)
      fail($sformatf("local disable: link 3 delivered packet %0d while the local packet was held open", pkts[id].delivered ? id : other));

    // enabled again, the rest of the packet follows and the link packet only after its tail
    reg_write(A_ENABLE, 32'h1F);
    enabled = cycle;
    lc.inj_pct = 30;
    wait_delivered(id, 600, "local disable");
    wait_delivered(other, 600, "local disable, link packet behind it");
    if (pkts[id].delivered && pkts[other].delivered && pkts[other].t_deliver < pkts[id].t_deliver)
      fail($sformatf("local disable: packet %0d from link 0 left link 3 at cycle %0d, inside the local packet %0d (tail at cycle %0d)",
                     other, pkts[other].t_deliver, id, pkts[id].t_deliver));
    if (pkts[id].delivered && pkts[id].t_deliver < enabled)
      fail($sformatf("local disable: packet %0d left link 3 at cycle %0d, before the enable at cycle %0d", id, pkts[id].t_deliver, enabled));
    lc.inj_pct = pct;
    wait_quiet("local disable");
    check_counters("local disable", 0, 0, 0, 0);
    reg_expect(A_STATUS, 32'h100, 32'h100);
  endtask

  task automatic run_inject();
    int id;
    int dx;
    int dy;
    int len;
    int nlen;
    route_t r;
    configure(1, 1, 3, 3);
    wait_up();
    pump_to(0, LOCAL, 1, 16, -1, 2);
    pump_to(3, -1, 1, 16, -1, 2);
    lk[0].send_pct = 50;
    lk[3].send_pct = 50;

    for (int i = 0; i < 8; i++) begin
      len = urange(2, 16);
      queue(framed(len, FRAME_EARLY, urange(1, len - 1)));
      queue(gen(LOCAL, urange(1, 16)));
      len = urange(1, 15);
      queue(framed(len, FRAME_LATE, urange(len + 1, 20)));
      queue(gen(LOCAL, urange(1, 16)));
      queue(framed(urange(1, 16), FRAME_NO_HEAD, urange(1, 8)));
      queue(gen(LOCAL, urange(1, 16)));
    end
    queue(framed(16, FRAME_EARLY, 1, LOCAL));
    queue(framed(1, FRAME_LATE, 16, LOCAL));
    queue(framed(16, FRAME_LATE, 17, 0));
    pumps_off();
    wait_quiet("framing");
    check_counters("framing", 0, 0, 0, 0);
    pump_to(0, LOCAL, 1, 16, -1, 2);
    pump_to(3, -1, 1, 16, -1, 2);

    // each head bit flipped on injection: the flipped header is the one that counts
    for (int b = 52; b < 64; b++)
      for (int base = 1; base <= 16; base += 15) begin
        id = gen(LOCAL, base);
        dx = pkts[id].dest_x;
        dy = pkts[id].dest_y;
        nlen = base;
        if (b >= 60)
          dx = dx ^ (1 << (b - 60));
        else if (b >= 56)
          dy = dy ^ (1 << (b - 56));
        else
          nlen = ((base - 1) ^ (1 << (b - 52))) + 1;
        r = route(dx, dy, LOCAL, 0);
        pkts[id].dest_x = dx;
        pkts[id].dest_y = dy;
        pkts[id].len = nlen;
        pkts[id].valid_flits = (nlen < base) ? nlen : base;
        pkts[id].exp_port = int'(r.port);
        pkts[id].exp_cls = (int'(r.port) == LOCAL) ? 0 : int'(r.cls);
        pkts[id].route_err = r.error;
        pkts[id].expect_kill = r.error || nlen != base;
        pkts[id].flow = flow_index(LOCAL, 0, int'(r.port));
        pkts[id].sent_flits = base;
        if (nlen < base)
          pkts[id].framing = FRAME_LATE;
        else if (nlen > base)
          pkts[id].framing = FRAME_EARLY;
        queue(id);
        queue(gen(LOCAL, urange(1, 4)));
      end
    pumps_off();
    lk[0].send_pct = 100;
    lk[3].send_pct = 100;
    wait_quiet("head flips");
    check_counters("head flips", 0, 0, 0, 0);
    disable_mid_packet();
    check_idle_credits("inject");
  endtask

  // Fairness is judged from the ports alone. A head counts as waiting from 12 cycles after it entered, the
  // transit limit, and from the cycle after the tail of the packet ahead of it on its lane left.
  function automatic bit head_waiting(int ids [$], int src, longint at);
    foreach (ids[i]) begin
      int id;
      longint since;
      id = ids[i];
      if (pkts[id].src != src || t_pin_in[id] + 12 > at || t_pin_out[id] <= at)
        continue;
      since = 0;
      foreach (ids[j])
        if (pkts[ids[j]].src == src && pkts[ids[j]].src_vc == pkts[id].src_vc && t_pin_out[ids[j]] < t_pin_out[id]
            && t_pin_out[ids[j]] + pkts[ids[j]].len - 1 > since)
          since = t_pin_out[ids[j]] + pkts[ids[j]].len - 1;
      if (since < at)
        return 1;
    end
    return 0;
  endfunction

  function automatic void departure_order(ref int ids [$]);
    for (int i = 1; i < ids.size(); i++)
      for (int j = i; j > 0 && t_pin_out[ids[j]] < t_pin_out[ids[j - 1]]; j--) begin
        int id;
        id = ids[j];
        ids[j] = ids[j - 1];
        ids[j - 1] = id;
      end
  endfunction

  function automatic string order_text(int ids [$], bit with_vc, int count);
    string text;
    text = "";
    for (int i = 0; i < ids.size() && i < count; i++)
      text = {text, with_vc ? $sformatf(" %0d%0d", pkts[ids[i]].src, pkts[ids[i]].src_vc) : $sformatf("%0d", pkts[ids[i]].src)};
    return text;
  endfunction

  // most grants to other inputs while an input has a head waiting
  function automatic void input_turns(int ids [$], output int worst [5]);
    int others [5];
    for (int s = 0; s <= 4; s++) begin
      others[s] = 0;
      worst[s] = 0;
    end
    foreach (ids[i])
      for (int s = 0; s <= 4; s++)
        if (pkts[ids[i]].src == s)
          others[s] = 0;
        else if (head_waiting(ids, s, t_pin_out[ids[i]])) begin
          others[s]++;
          if (others[s] > worst[s])
            worst[s] = others[s];
        end else
          others[s] = 0;
  endfunction

  // other inputs granted at most four times while an input has a head waiting
  function automatic void check_input_turns(string what, int ids [$]);
    int worst [5];
    input_turns(ids, worst);
    $display("%s: most grants to others while a head waits, by input: %0d %0d %0d %0d %0d", what,
             worst[0], worst[1], worst[2], worst[3], worst[4]);
    for (int s = 0; s <= 4; s++)
      if (worst[s] > 4)
        fail($sformatf("%s: input %0d waited with a head through %0d grants to others", what, s, worst[s]));
  endfunction

  // between two grants of one vc of an input, its other waiting vcs are served
  function automatic void check_vc_turns(string what, int ids [$]);
    int passed;
    passed = 0;
    foreach (ids[i])
      for (int j = i + 1; j < ids.size(); j++)
        if (pkts[ids[j]].src == pkts[ids[i]].src && pkts[ids[j]].src_vc == pkts[ids[i]].src_vc) begin
          bit served;
          bit waited;
          served = 0;
          for (int m = i + 1; m < j; m++)
            if (pkts[ids[m]].src == pkts[ids[i]].src)
              served = 1;
          waited = 0;
          foreach (ids[q])
            if (pkts[ids[q]].src == pkts[ids[i]].src && pkts[ids[q]].src_vc != pkts[ids[i]].src_vc
                && t_pin_in[ids[q]] + 12 <= t_pin_out[ids[i]] && t_pin_out[ids[q]] > t_pin_out[ids[j]])
              waited = 1;
          if (!served && waited) begin
            passed++;
            if (passed <= 4)
              fail($sformatf("%s: input %0d vc %0d granted twice running, at cycles %0d and %0d, while another vc waited",
                             what, pkts[ids[i]].src, pkts[ids[i]].src_vc, t_pin_out[ids[i]], t_pin_out[ids[j]]));
          end
          break;
        end
    $display("%s: %0d grants of a vc running while another vc of its input waited", what, passed);
  endfunction

  // Link 2's neighbor withholds its credits for 80 cycles from cycle 30, so that class 0 runs out of room there
  // and then runs at its credit limit while they come back. The local port starts at each cycle of one round of
  // the links' two-flit turns.
  task automatic fairness_short_room();
    int ids [$];
    int worst [5];
    int most [5];
    int first;
    int peak;
    int peak_start;
    string peak_order;
    first = urange(0, 24);
    for (int s = 0; s <= 4; s++)
      most[s] = 0;
    peak = -1;
    peak_start = first;
    peak_order = "";
    for (int start = first; start < first + 10; start++) begin
      int locals [$];
      ids.delete();
      locals.delete();
      for (int i = 0; i < 40; i++)
        for (int k = 0; k < 4; k++) begin
          ids.push_back(new_packet(k, 0, 1, 2, 2, 0));
          pkts[ids[ids.size() - 1]].fixed_vc = 0;
        end
      for (int i = 0; i < 40; i++)
        locals.push_back(new_packet(LOCAL, 0, 1, 2, 2, 0));
      foreach (ids[i])
        queue(ids[i]);

      for (int t = 0; t < 110; t++) begin
        if (t == start)
          foreach (locals[i])
            queue(locals[i]);
        if (t == 30)
          lk[2].hold_credit = '1;
        tick();
      end
      lk[2].hold_credit = 0;

      foreach (locals[i])
        ids.push_back(locals[i]);
      wait_quiet("fairness at link 2 short of room");
      departure_order(ids);
      input_turns(ids, worst);
      for (int s = 0; s <= 4; s++) begin
        if (worst[s] > 4)
          fail($sformatf("fairness at link 2 short of room, local port %0d cycles after the links: input %0d waited with a head through %0d grants to others",
                         start, s, worst[s]));
        if (worst[s] > most[s])
          most[s] = worst[s];
        if (worst[s] > peak) begin
          peak = worst[s];
          peak_start = start;
          peak_order = order_text(ids, 0, 200);
        end
      end
    end
    $display("fairness at link 2 short of room, local port %0d to %0d cycles after the links: most grants to others while a head waits, by input: %0d %0d %0d %0d %0d",
             first, first + 9, most[0], most[1], most[2], most[3], most[4]);
    $display("fairness at link 2 short of room: inputs in the order they left link 2, local port %0d cycles after the links:%s",
             peak_start, peak_order);
  endtask

  // The local port joins while the links already take turns at link 2. Its packets are queued at each cycle
  // of one round of the links' two-flit turns from 40 cycles after the first link head reaches its pins, and
  // at 104 cycles.
  task automatic fairness_late_local();
    int ids [$];
    int starts [$];
    int worst [5];
    int most [5];
    int peak;
    int peak_start;
    string peak_order;
    for (int start = 40; start < 48; start++)
      starts.push_back(start);
    starts.push_back(104);
    for (int s = 0; s <= 4; s++)
      most[s] = 0;
    peak = -1;
    peak_start = starts[0];
    peak_order = "";
    foreach (starts[n]) begin
      int locals [$];
      ids.delete();
      locals.delete();
      for (int i = 0; i < 40; i++)
        for (int k = 0; k < 4; k++) begin
          ids.push_back(new_packet(k, 0, 1, 2, 2, 0));
          pkts[ids[ids.size() - 1]].fixed_vc = 0;
        end
      for (int i = 0; i < 40; i++)
        locals.push_back(new_packet(LOCAL, 0, 1, 2, 2, 0));
      foreach (ids[i])
        queue(ids[i]);

      while (t_pin_in[ids[0]] == 0 || cycle < t_pin_in[ids[0]] + starts[n])
        tick();
      foreach (locals[i])
        queue(locals[i]);

      foreach (locals[i])
        ids.push_back(locals[i]);
      wait_quiet("fairness at link 2, local port late");
      departure_order(ids);
      input_turns(ids, worst);
      for (int s = 0; s <= 4; s++) begin
        if (worst[s] > 4)
          fail($sformatf("fairness at link 2, local port %0d cycles after the first link head: input %0d waited with a head through %0d grants to others",
                         starts[n], s, worst[s]));
        if (worst[s] > most[s])
          most[s] = worst[s];
        if (worst[s] > peak) begin
          peak = worst[s];
          peak_start = starts[n];
          peak_order = order_text(ids, 0, 80);
        end
      end
    end
    $display("fairness at link 2, local port %0d to %0d and %0d cycles after the first link head: most grants to others while a head waits, by input: %0d %0d %0d %0d %0d",
             starts[0], starts[starts.size() - 2], starts[starts.size() - 1], most[0], most[1], most[2], most[3], most[4]);
    $display("fairness at link 2, local port late: inputs in the order they left link 2, local port %0d cycles after the first link head:%s",
             peak_start, peak_order);
  endtask

  // The neighbors on links 0, 2 and 3 withhold their credits for 60 cycles first, so that each class runs out of
  // room once. The bound is 0.999 rather than 0.99, because one lost cycle in a hundred must fail.
  task automatic fairness_one_flit_rate();
    real rate [5];
    int links [3];
    int outputs [4];
    links = '{0, 2, 3};
    outputs = '{0, 2, 3, LOCAL};
    any_class = 1;
    pump_to(0, 2, 1, 1, 0, 8);
    pump_to(1, 3, 1, 1, 0, 8);
    pump_to(2, LOCAL, 1, 1, 0, 8);
    pump_to(LOCAL, 0, 1, 1, 0, 8);
    tick(200);

    foreach (links[i])
      lk[links[i]].hold_credit = '1;
    tick(60);
    foreach (links[i])
      lk[links[i]].hold_credit = 0;
    tick(400);

    measure(4000, rate);
    $display("fairness one-flit rate in class 0: ports 0, 2, 3 and 4 moved %0.4f %0.4f %0.4f %0.4f flits per cycle",
             rate[0], rate[2], rate[3], rate[LOCAL]);
    foreach (outputs[i])
      if (rate[outputs[i]] < 0.999)
        fail($sformatf("fairness one-flit rate in class 0: port %0d moved %0.4f flits per cycle, below 0.999",
                       outputs[i], rate[outputs[i]]));
    pumps_off();
    any_class = 0;
    wait_quiet("fairness one-flit rate");
  endtask

  // Every input offers 30 class-0 packets of 1 to 16 flits at once to one link. The neighbors pick each
  // packet's vc by credits and read at full rate, so the link runs at its credit limit and its heads take
  // turns through the class reservations. Each start draws new lengths, and the starts go round the links.
  task automatic fairness_random_lengths();
    int ids [$];
    int worst [5];
    int most [5];
    int dest_x [4];
    int dest_y [4];
    int peak;
    int peak_start;
    int peak_output;
    string peak_order;

    // one hop out of each link
    dest_x = '{2, 0, 1, 1};
    dest_y = '{1, 1, 2, 0};

    for (int s = 0; s <= 4; s++)
      most[s] = 0;
    peak = -1;
    peak_start = 0;
    peak_output = 0;
    peak_order = "";
    for (int start = 0; start < 8; start++) begin
      int out_port;
      out_port = start % 4;
      ids.delete();
      for (int i = 0; i < 30; i++)
        for (int s = 0; s <= 4; s++) begin
          ids.push_back(new_packet(s, 0, dest_x[out_port], dest_y[out_port], urange(1, 16), 0));
          pkts[ids[ids.size() - 1]].fixed_vc = 0;
        end
      foreach (ids[i])
        queue(ids[i]);

      wait_quiet("fairness at every link, random lengths");
      departure_order(ids);
      input_turns(ids, worst);
      for (int s = 0; s <= 4; s++) begin
        if (worst[s] > 4)
          fail($sformatf("fairness at link %0d, random lengths, start %0d: input %0d waited with a head through %0d grants to others",
                         out_port, start, s, worst[s]));
        if (worst[s] > most[s])
          most[s] = worst[s];
        if (worst[s] > peak) begin
          peak = worst[s];
          peak_start = start;
          peak_output = out_port;
          peak_order = order_text(ids, 0, 150);
        end
      end
    end
    $display("fairness at every link, random lengths, starts 0 to 7: most grants to others while a head waits, by input: %0d %0d %0d %0d %0d",
             most[0], most[1], most[2], most[3], most[4]);
    $display("fairness at every link, random lengths: inputs in the order they left link %0d, start %0d:%s",
             peak_output, peak_start, peak_order);
  endtask

  task automatic run_fairness();
    int ids [$];
    configure(1, 1, 3, 3);
    wait_up();
    tick(50);

    // two-flit packets from every input, all out of link 2 in class 0, with the local port injecting from
    // the start and then from the cycle in which the first head from a link reaches the pins
    for (int start = 0; start < 2; start++) begin
      string what;
      what = (start == 0) ? "fairness at link 2" : "fairness at link 2, local port later";
      ids.delete();
      for (int i = 0; i < 40; i++)
        for (int k = 0; k < 4; k++)
          ids.push_back(new_packet(k, 0, 1, 2, 2, 0));
      foreach (ids[i])
        queue(ids[i]);
      while (start == 1 && t_pin_in[ids[0]] == 0)
        tick();
      for (int i = 0; i < 40; i++) begin
        ids.push_back(new_packet(LOCAL, 0, 1, 2, 2, 0));
        queue(ids[ids.size() - 1]);
      end
      wait_quiet(what);
      departure_order(ids);
      $display("%s: inputs in the order they left link 2:%s", what, order_text(ids, 0, 64));
      check_input_turns(what, ids);
    end

    // link 2 short of room, the local port joining late, and one-flit packets in one class
    fairness_short_room();
    fairness_late_local();
    fairness_one_flit_rate();

    // 16-flit packets from links 0, 1 and 2 against one-flit packets from link 3 and the local port, out of
    // link 3 in class 0 while its neighbor reads slowly
    ids.delete();
    lk[3].drain_pct = 30;
    for (int i = 0; i < 12; i++)
      for (int k = 0; k <= 4; k++)
        ids.push_back(new_packet(k, 0, 1, 0, (k == 3 || k == LOCAL) ? 1 : 16, 0));
    foreach (ids[i])
      queue(ids[i]);
    wait_quiet("fairness at link 3, mixed lengths");
    lk[3].drain_pct = 100;
    departure_order(ids);
    $display("fairness: inputs in the order they left link 3, mixed lengths:%s", order_text(ids, 0, 60));
    check_input_turns("fairness at link 3, mixed lengths", ids);

    // 16-flit packets on vcs 0 and 1 in turn from every link, all to the ejection port
    ids.delete();
    for (int i = 0; i < 24; i++)
      for (int k = 0; k < 4; k++)
        ids.push_back(new_packet(k, i % 2, 1, 1, 16, vc_class(i % 2)));
    foreach (ids[i])
      queue(ids[i]);
    wait_quiet("fairness at the ejection port");
    departure_order(ids);
    $display("fairness: inputs and vcs in the order they left the ejection port:%s", order_text(ids, 1, 24));
    check_vc_turns("fairness at the ejection port", ids);
    check_input_turns("fairness at the ejection port", ids);

    // random lengths from every input to each link in turn
    fairness_random_lengths();

    // On a ring of 8, class 1 goes straight through from link 3 to link 2. Its heads must pass a local
    // head that waits for class-0 room there, since holding them could close the class-1 cycle of the ring.
    configure(1, 1, 7, 7);
    lk[2].hold_drain = (1 << CLASS_VCS) - 1;
    ids.delete();
    for (int i = 0; i < 10; i++) begin
      ids.push_back(new_packet(LOCAL, 0, 1, 2, 16, 0));
      queue(ids[i]);
    end
    tick(300);
    for (int i = 0; i < 6; i++) begin
      ids.push_back(new_packet(3, CLASS_VCS, 1, 2, 2, 1));
      queue(ids[10 + i]);
    end
    tick(200);
    if (t_pin_out[ids[9]] != 0)
      fail("fairness, class 1 past a local head: the last local packet left while class 0 had no room");
    for (int i = 10; i < 16; i++)
      if (t_pin_out[ids[i]] == 0)
        fail($sformatf("fairness, class 1 past a local head: class-1 packet %0d held while a local head waited for class-0 room", ids[i]));
    lk[2].hold_drain = 0;
    wait_quiet("fairness, class 1 past a local head");
    check_counters("fairness", 0, 0, 0, 0);
    check_idle_credits("fairness");
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    scoreboard_init();
    test_name = test;
    for (int k = 0; k < 4; k++)
      link_defaults(k);
    case (test)
      "workload": watchdog = 16000;
      "transit": watchdog = 8000;
      "random": watchdog = 40000;
      "onevc": watchdog = 20000;
      "errors": watchdog = 60000;
      "linkinit": watchdog = 40000;
      "resets": watchdog = 45000;
      "regs": watchdog = 40000;
      "starve": watchdog = 30000;
      "inject": watchdog = 16000;
      "fairness": watchdog = 45000;
      default: watchdog = 1000;
    endcase
    if (test == "resets")
      start_up_minimum();
    else
      start_up();
    case (test)
      "workload": run_workload();
      "transit": run_transit();
      "random": run_random();
      "onevc": run_onevc();
      "errors": run_errors();
      "linkinit": run_linkinit();
      "resets": run_resets();
      "regs": run_regs();
      "starve": run_starve();
      "inject": run_inject();
      "fairness": run_fairness();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
