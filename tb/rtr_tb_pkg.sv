`timescale 1ns/1ps
`include "rtr_config.vh"

package rtr_tb_pkg;

  localparam int NUM_VC = `RTR_NUM_VC;
  localparam int CLASS_VCS = NUM_VC / 2;
  localparam int SLOTS = 256 / NUM_VC;
  localparam int DESCS = 192 / NUM_VC;
  localparam int FLIT_GRANT = SLOTS - 16;
  localparam int PKT_GRANT = DESCS - 1;
  localparam int LOCAL = 4;
  localparam int MAX_PKTS = 1 << 16;
  localparam int FLOWS = 5 * 8 * 5;
  localparam int INIT_HOLD = 128;

  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    logic        head;
    logic        tail;
    logic [2:0]  vc;
    logic [9:0]  seq;
    logic [31:0] crc;
    logic        kill;
  } flit_t;

  typedef struct packed {
    logic       ack;
    logic       nak;
    logic [9:0] ack_seq;
    logic [7:0] credit;
    logic [7:0] pcredit;
    logic       init;
  } ctl_t;

  // run state
  longint cycle = 0;
  bit checks_on = 0;
  // from a core reset until ENABLE is next written every port must refuse
  bit core_hold = 0;
  int errors = 0;
  int notes = 0;
  string test_name = "";

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL t=%0t cycle=%0d %s", $time, cycle, msg);
  endfunction

  function automatic void note(string msg);
    notes++;
    if (notes <= 200)
      $display("note t=%0t cycle=%0d %s", $time, cycle, msg);
  endfunction

  // own random generator, so that a seed repeats on every simulator
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rand32() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100)
      return 1;
    if (pct <= 0)
      return 0;
    return (rand32() % 100) < 32'(pct);
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // link checks
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [63:0] data);
    logic feedback;
    for (int i = 63; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_start(logic [2:0] vc, logic [9:0] seq);
    return 32'hFFFF_FFFF ^ {19'b0, vc, seq};
  endfunction

  function automatic logic [7:0] header_check(logic [63:0] data, logic [2:0] vc, logic [9:0] seq);
    logic [24:0] header;
    logic [7:0] crc;
    logic feedback;
    header = {data[63:52], vc, seq};
    crc = 8'hFF;
    for (int i = 24; i >= 0; i--) begin
      feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic int vc_class(int vc);
    return vc / CLASS_VCS;
  endfunction

  // configuration as written to the dut
  int node_x = 0;
  int node_y = 0;
  int size_x = 0;
  int size_y = 0;
  int timeout_cfg = 1024;
  bit [4:0] enable_cfg = 0;
  longint enable_changed = 0;

  // routing rules, as in the reference model
  typedef struct packed {
    logic [2:0] port;
    logic       cls;
    logic       error;
  } route_t;

  function automatic route_t route_at(int nx, int ny, int sx, int sy, int dx, int dy, int in_port, int in_cls);
    route_t r;
    int ring;
    int ahead;
    bit wrap;
    bit straight;
    r = '0;
    if (dx > sx || dy > sy) begin
      r.port = 3'(LOCAL);
      r.error = 1;
      return r;
    end
    if (dx != nx) begin
      ring = sx + 1;
      ahead = (dx - nx + ring) % ring;
      if (2 * ahead <= ring) begin
        r.port = 0;
        wrap = (nx == sx);
      end else begin
        r.port = 1;
        wrap = (nx == 0);
      end
    end else if (dy != ny) begin
      ring = sy + 1;
      ahead = (dy - ny + ring) % ring;
      if (2 * ahead <= ring) begin
        r.port = 2;
        wrap = (ny == sy);
      end else begin
        r.port = 3;
        wrap = (ny == 0);
      end
    end else begin
      r.port = 3'(LOCAL);
      return r;
    end
    straight = (in_port != LOCAL) && (in_port == (int'(r.port) ^ 1));
    if (wrap)
      r.cls = 1;
    else if (straight)
      r.cls = 1'(in_cls);
    else
      r.cls = 0;
    return r;
  endfunction

  function automatic route_t route(int dx, int dy, int in_port, int in_cls);
    return route_at(node_x, node_y, size_x, size_y, dx, dy, in_port, in_cls);
  endfunction

  // packets
  localparam int FRAME_OK = 0;
  localparam int FRAME_EARLY = 1;
  localparam int FRAME_LATE = 2;
  localparam int FRAME_NO_HEAD = 3;

  typedef struct {
    int     src;
    int     src_vc;
    int     src_cls;
    bit     fixed_vc;
    int     dest_x;
    int     dest_y;
    int     len;
    int     exp_port;
    int     exp_cls;
    int     flow;
    bit     route_err;
    bit     upstream_kill;
    bit     expect_kill;
    bit     killable;
    bit     lossy;
    bit     forbidden;
    bit     no_fault;
    bit     no_room;
    bit     entered;
    bit     delivered;
    int     kill_copies;
    int     framing;
    int     sent_flits;
    int     idle_empty;
    int     hs;
    int     timer;
    int     granted_flits;
    int     granted_pkts;
    int     idle_credit;
    int     idle_retry;
    int     valid_flits;
    longint t_enter;
    longint t_deliver;
  } pkt_t;

  pkt_t pkts [MAX_PKTS];
  int next_id = 1;
  int delivered_count = 0;
  int killed_copies = 0;
  int lost_count = 0;

  // each flow (input, input vc, output) is a list of packets in the order the dut took them
  int flow_head [FLOWS];
  int flow_tail [FLOWS];
  int flow_next [MAX_PKTS];

  function automatic int flow_index(int src, int src_vc, int out_port);
    return (src * 8 + src_vc) * 5 + out_port;
  endfunction

  // a packet from input src on VC src_vc whose class there is in_cls
  function automatic int new_packet(int src, int src_vc, int dx, int dy, int len, int in_cls);
    int id;
    route_t r;
    id = next_id;
    if (id >= MAX_PKTS) begin
      fail("packet table full");
      return 0;
    end
    next_id++;
    r = route(dx, dy, src, (src == LOCAL) ? 0 : in_cls);
    pkts[id] = '{default: 0};
    pkts[id].src = src;
    pkts[id].src_vc = (src == LOCAL) ? 0 : src_vc;
    pkts[id].src_cls = (src == LOCAL) ? 0 : in_cls;
    pkts[id].fixed_vc = 1;
    pkts[id].dest_x = dx;
    pkts[id].dest_y = dy;
    pkts[id].len = len;
    pkts[id].valid_flits = len;
    pkts[id].exp_port = int'(r.port);
    pkts[id].exp_cls = (int'(r.port) == LOCAL) ? 0 : int'(r.cls);
    pkts[id].route_err = r.error;
    pkts[id].expect_kill = r.error;
    pkts[id].no_fault = r.error;
    pkts[id].flow = flow_index(src, pkts[id].src_vc, int'(r.port));
    flow_next[id] = 0;
    return id;
  endfunction

  // a one-flit packet that no port may take
  function automatic int forbidden_packet(int src);
    int id;
    id = new_packet(src, 0, 0, 0, 1, 0);
    if (id != 0)
      pkts[id].forbidden = 1;
    return id;
  endfunction

  function automatic logic [63:0] head_data(int id);
    logic [63:0] hash;
    hash = mix64(64'(id) ^ 64'hC0FF_EE00_0000_0000);
    return {4'(pkts[id].dest_x), 4'(pkts[id].dest_y), 4'(pkts[id].len - 1), 16'(id), hash[35:0]};
  endfunction

  // consecutive flits of a packet differ in nearly every bit
  function automatic logic [63:0] body_data(int id, int index);
    logic [63:0] base;
    base = mix64(64'(id) * 64'h51);
    return base ^ {64{index[0]}} ^ (64'(index & 15) << 40);
  endfunction

  function automatic logic [63:0] flit_data(int id, int index);
    return (index == 0) ? head_data(id) : body_data(id, index);
  endfunction

  function automatic void enter(int id);
    int f;
    if (pkts[id].entered)
      return;
    pkts[id].entered = 1;
    pkts[id].t_enter = cycle;
    f = pkts[id].flow;
    flow_next[id] = 0;
    if (flow_tail[f] == 0)
      flow_head[f] = id;
    else
      flow_next[flow_tail[f]] = id;
    flow_tail[f] = id;
  endfunction

  function automatic void good_delivery(int id);
    int flow;
    int e;
    bit found;
    flow = pkts[id].flow;
    if (pkts[id].delivered) begin
      fail($sformatf("packet %0d delivered twice", id));
      return;
    end
    found = 0;
    for (e = flow_head[flow]; e != 0; e = flow_next[e])
      if (e == id) begin
        found = 1;
        break;
      end
    if (!found) begin
      fail($sformatf("packet %0d (from %0d vc %0d) delivered but never entered the dut", id, pkts[id].src, pkts[id].src_vc));
      return;
    end
    for (e = flow_head[flow]; e != id; e = flow_next[e]) begin
      if (!pkts[e].lossy)
        fail($sformatf("packet %0d overtook packet %0d in flow from port %0d vc %0d to port %0d",
                       id, e, pkts[id].src, pkts[id].src_vc, pkts[id].exp_port));
      else
        lost_count++;
    end
    flow_head[flow] = flow_next[id];
    if (flow_head[flow] == 0)
      flow_tail[flow] = 0;
    pkts[id].delivered = 1;
    pkts[id].t_deliver = cycle;
    delivered_count++;
  endfunction

  // a whole packet leaving the dut at port (0..3 link, 4 ejection)
  function automatic void deliver(int port, int vc, bit kill, int nflits, logic [63:0] flits [16]);
    int id;
    logic [63:0] head;
    logic [63:0] sent;
    head = flits[0];
    id = int'(head[51:36]);
    if (id <= 0 || id >= next_id) begin
      fail($sformatf("port %0d delivered an unknown packet, head %016h", port, head));
      return;
    end
    if (pkts[id].forbidden) begin
      fail($sformatf("packet %0d was sent while its link was down and must not be delivered", id));
      return;
    end
    sent = head_data(id);
    if (head[63:52] != sent[63:52])
      fail($sformatf("packet %0d header %03h, sent %03h", id, head[63:52], sent[63:52]));
    if (nflits != pkts[id].len)
      fail($sformatf("packet %0d left port %0d with %0d flits, length %0d", id, port, nflits, pkts[id].len));
    if (port != pkts[id].exp_port)
      fail($sformatf("packet %0d (from %0d to %0d,%0d) left port %0d, expected port %0d",
                     id, pkts[id].src, pkts[id].dest_x, pkts[id].dest_y, port, pkts[id].exp_port));
    else if (port != LOCAL && vc_class(vc) != pkts[id].exp_cls)
      fail($sformatf("packet %0d left port %0d on vc %0d (class %0d), expected class %0d",
                     id, port, vc, vc_class(vc), pkts[id].exp_cls));
    if (!kill) begin
      if (pkts[id].expect_kill) begin
        fail($sformatf("packet %0d left port %0d without kill", id, port));
        return;
      end
      for (int i = 0; i < nflits && i < 16; i++)
        if (flits[i] != flit_data(id, i))
          fail($sformatf("packet %0d flit %0d is %016h, sent %016h", id, i, flits[i], flit_data(id, i)));
      good_delivery(id);
    end else if (pkts[id].expect_kill && !pkts[id].delivered) begin
      if (!pkts[id].killable)
        for (int i = 0; i < pkts[id].valid_flits && i < nflits; i++)
          if (flits[i] != flit_data(id, i))
            fail($sformatf("killed packet %0d flit %0d is %016h, sent %016h", id, i, flits[i], flit_data(id, i)));
      good_delivery(id);
    end else if (pkts[id].killable) begin
      pkts[id].kill_copies++;
      killed_copies++;
    end else begin
      fail($sformatf("packet %0d from port %0d vc %0d left port %0d killed, but nothing could have damaged it (entered at cycle %0d%s)",
                     id, pkts[id].src, pkts[id].src_vc, port, pkts[id].t_enter, pkts[id].lossy ? ", lost at a reset" : ""));
    end
  endfunction

  function automatic void lossy_output(int port);
    for (int f = port; f < FLOWS; f += 5)
      for (int e = flow_head[f]; e != 0; e = flow_next[e])
        pkts[e].lossy = 1;
  endfunction

  function automatic void lossy_all();
    for (int f = 0; f < FLOWS; f++)
      for (int e = flow_head[f]; e != 0; e = flow_next[e])
        pkts[e].lossy = 1;
  endfunction

  function automatic int pending_good();
    int n;
    n = 0;
    for (int f = 0; f < FLOWS; f++)
      for (int e = flow_head[f]; e != 0; e = flow_next[e])
        if (!pkts[e].lossy)
          n++;
    return n;
  endfunction

  function automatic void final_check();
    int missing;
    missing = 0;
    for (int f = 0; f < FLOWS; f++)
      for (int e = flow_head[f]; e != 0; e = flow_next[e])
        if (!pkts[e].lossy) begin
          missing++;
          if (missing <= 5)
            fail($sformatf("packet %0d from port %0d vc %0d to port %0d was never delivered",
                           e, pkts[e].src, pkts[e].src_vc, pkts[e].exp_port));
        end
    if (missing > 5)
      fail($sformatf("%0d packets in all were never delivered", missing));
  endfunction

  // packets waiting at each input, 0 to 3 the neighbors and 4 the local port
  localparam int SRC_DEPTH = 4096;
  int src_fifo [5][SRC_DEPTH];
  int src_rd [5];
  int src_wr [5];

  function automatic int src_size(int s);
    return src_wr[s] - src_rd[s];
  endfunction

  function automatic void src_push(int s, int id);
    if (src_size(s) >= SRC_DEPTH) begin
      fail($sformatf("input %0d queue full", s));
      return;
    end
    src_fifo[s][src_wr[s] % SRC_DEPTH] = id;
    src_wr[s]++;
  endfunction

  function automatic int src_front(int s);
    return src_fifo[s][src_rd[s] % SRC_DEPTH];
  endfunction

  function automatic int src_peek(int s, int pos);
    return src_fifo[s][(src_rd[s] + pos) % SRC_DEPTH];
  endfunction

  // take the packet at pos, keeping the order of the others
  function automatic int src_take(int s, int pos);
    int id;
    id = src_peek(s, pos);
    for (int i = pos; i > 0; i--)
      src_fifo[s][(src_rd[s] + i) % SRC_DEPTH] = src_fifo[s][(src_rd[s] + i - 1) % SRC_DEPTH];
    src_rd[s]++;
    return id;
  endfunction

  function automatic int src_pop(int s);
    int id;
    id = src_fifo[s][src_rd[s] % SRC_DEPTH];
    src_rd[s]++;
    return id;
  endfunction

  function automatic void scoreboard_init();
    for (int f = 0; f < FLOWS; f++) begin
      flow_head[f] = 0;
      flow_tail[f] = 0;
    end
    for (int s = 0; s < 5; s++) begin
      src_rd[s] = 0;
      src_wr[s] = 0;
    end
  endfunction

  // neighbor models
  typedef struct {
    int  send_pct;
    int  drain_pct;
    int  hold_drain;
    int  hold_credit;
    bit  withhold_acks;
    int  ack_every;
    int  ack_with_nak_pct;
    int  stale_pct;
    bit  nb_reset;
    int  timeout;
    int  delay_in;
    int  delay_out;
    bit  send_while_down;
    bit  send_while_waiting;
    int  poke_cycles;
    // flits a neighbor may send beyond its credits
    int  credit_excess;
    // damage to copies sent to the dut
    int  tx_fault_pct;
    int  tx_fault_count;
    int  tx_fault_kind;
    int  tx_fault_flit;
    int  tx_fault_bit;
    int  tx_fault_id;
    bit  tx_fault_replay_only;
    int  tx_seq_fault_count;
    int  tx_seq_delta;
    // damage to copies received from the dut
    int  rx_fault_pct;
    int  rx_fault_count;
    bit  rx_fault_replay_only;
    bit  rx_fault_low;
    int  rx_fault_low_cls;
  } link_cfg_t;

  localparam int FAULT_RANDOM = 0;
  localparam int FAULT_DATA = 1;
  localparam int FAULT_CRC = 2;

  typedef struct {
    // predicted from the copies sent to the dut
    int     acc_pred;
    int     crc_pred;
    int     route_pred;
    int     tx_faults;
    int     seq_faults;
    // seen from the dut
    int     naks_seen;
    int     acks_seen;
    int     nb_timeouts;
    int     nb_replays;
    int     pin_naks;
    int     pin_flits;
    int     sent_flits;
    int     idle_empty;
    int     hs;
    int     timer;
    int     granted_flits;
    int     granted_pkts;
    int     idle_credit;
    int     idle_retry;
    int     dut_replays;
    int     rx_faults;
    int     rx_naks;
    int     rx_accepted;
    int     rx_killed;
    int     rx_acc_cls0;
    int     rx_acc_cls1;
    int     pin_max_pkts;
    int     pin_max_flits;
    int     up_count;
    int     init_rises;
    longint init_fall;
    bit     up;
    int     credits;
    int     pcredits;
    int     held_flits;
    int     src_pending;
    int     retry_pending;
    bit     rx_busy;
    longint last_nak;
    longint last_rx_accept;
  } link_stat_t;

  link_cfg_t lk [4];
  link_stat_t ls [4];

  function automatic void link_defaults(int k);
    lk[k] = '{default: 0};
    lk[k].send_pct = 100;
    lk[k].drain_pct = 100;
    lk[k].ack_every = 1;
    lk[k].timeout = 400;
    lk[k].delay_in = 31;
    lk[k].delay_out = 32;
  endfunction

  // counts that the dut's counters are held to
  function automatic void clear_link_stats(int k);
    ls[k].acc_pred = 0;
    ls[k].crc_pred = 0;
    ls[k].route_pred = 0;
    ls[k].tx_faults = 0;
    ls[k].seq_faults = 0;
    ls[k].naks_seen = 0;
    ls[k].acks_seen = 0;
    ls[k].nb_timeouts = 0;
    ls[k].nb_replays = 0;
    ls[k].pin_naks = 0;
    ls[k].dut_replays = 0;
    ls[k].rx_faults = 0;
    ls[k].rx_naks = 0;
    ls[k].rx_accepted = 0;
    ls[k].rx_killed = 0;
    ls[k].rx_acc_cls0 = 0;
    ls[k].rx_acc_cls1 = 0;
    ls[k].pin_max_pkts = 0;
    ls[k].pin_max_flits = 0;
    ls[k].idle_empty = 0;
    ls[k].idle_credit = 0;
    ls[k].idle_retry = 0;
  endfunction

  function automatic void clear_local_stats();
    lst.heads = 0;
    lst.framing = 0;
    lst.route_err = 0;
    lst.ejected = 0;
    lst.ej_killed = 0;
  endfunction

  // local port
  typedef struct {
    int inj_pct;
    int ej_pct;
    int poke_cycles;
  } local_cfg_t;

  typedef struct {
    int heads;
    int framing;
    int route_err;
    int ejected;
    int ej_killed;
    int ej_flits;
    int inj_flits;
    bit busy;
  } local_stat_t;

  local_cfg_t lc = '{inj_pct: 100, ej_pct: 100, poke_cycles: 0};
  local_stat_t lst;

endpackage
