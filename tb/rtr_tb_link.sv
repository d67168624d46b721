`timescale 1ns/1ps

module rtr_tb_link
  import rtr_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                          clk,
  output logic                          rx_valid,
  output logic [63:0]                   rx_data,
  output logic                          rx_head,
  output logic                          rx_tail,
  output logic [2:0]                    rx_vc,
  output logic [9:0]                    rx_seq,
  output logic [31:0]                   rx_crc,
  output logic                          rx_kill,
  output logic                          rx_ack,
  output logic                          rx_nak,
  output logic [9:0]                    rx_ack_seq,
  output logic [rtr_tb_pkg::NUM_VC-1:0] rx_credit,
  output logic [rtr_tb_pkg::NUM_VC-1:0] rx_pcredit,
  output logic                          rx_init,
  input  logic                          tx_valid,
  input  logic [63:0]                   tx_data,
  input  logic                          tx_head,
  input  logic                          tx_tail,
  input  logic [2:0]                    tx_vc,
  input  logic [9:0]                    tx_seq,
  input  logic [31:0]                   tx_crc,
  input  logic                          tx_kill,
  input  logic                          tx_ack,
  input  logic                          tx_nak,
  input  logic [9:0]                    tx_ack_seq,
  input  logic [rtr_tb_pkg::NUM_VC-1:0] tx_credit,
  input  logic [rtr_tb_pkg::NUM_VC-1:0] tx_pcredit,
  input  logic                          tx_init,
  input  logic                          core_reset
);

  localparam int LINE = 128;
  localparam int UP_GUARD = 3;
  localparam int NAK_WAIT = 200;

  localparam int HS_RESET = 0;
  localparam int HS_HOLD = 1;
  localparam int HS_WAIT = 2;
  localparam int HS_UP = 3;

  localparam int NAK_NONE = 0;
  localparam int NAK_SENT = 1;
  localparam int NAK_MAYBE = 2;

  // cable, both ways
  flit_t line_to_dut [LINE];
  ctl_t  ctl_to_dut [LINE];
  flit_t line_from_dut [LINE];
  ctl_t  ctl_from_dut [LINE];
  int    wp;

  // handshake
  int     hs;
  int     hold_count;
  longint up_since;
  bit     far_init_prev;
  bit     own_init;
  bit     up;

  // transmitter
  int          retry_id [$];
  int          retry_seq [$];
  int          retry_flits;
  int          next_seq;
  bit          replay;
  int          replay_idx;
  int          timer;
  int          fc [NUM_VC];
  int          pc [NUM_VC];
  bit          cur_active;
  int          cur_id;
  int          cur_seq;
  int          cur_seq_sent;
  int          cur_len;
  int          cur_vc;
  int          cur_index;
  logic [31:0] cur_crc;
  int          cur_fault;
  int          cur_fault_flit;
  int          cur_fault_bit;

  // the dut's receiver as this end predicts it
  int     dut_expected;
  int     nak_state;
  int     nak_required [$];
  longint nak_deadline [$];
  int     nak_allowed [$];
  bit     fault_outstanding;

  // receiver
  bit          asm_active;
  bit          asm_drop;
  int          asm_vc;
  int          asm_seq;
  int          asm_len;
  int          asm_n;
  logic [31:0] asm_crc;
  bit          asm_fault;
  bit          asm_old;
  logic [63:0] asm_flits [16];
  int          rx_expected;
  bit          rx_nak_sent;
  bit          nak_now;
  bit          ack_pending;
  int          ack_seq_pending;
  int          held [NUM_VC];
  int          held_pkts [NUM_VC];
  int          returned [NUM_VC];
  int          returned_pkts [NUM_VC];
  int          buf_len [NUM_VC][256];
  int          buf_rd [NUM_VC];
  int          buf_wr [NUM_VC];
  int          drain_rr;
  int          vc_rr;
  bit          seen_valid [1024];
  int          seen_vc [1024];
  int          seen_len [1024];
  bit          seen_kill [1024];
  logic [31:0] seen_crc [1024];
  logic [63:0] seen_head [1024];
  int          high_seq;

  // dut pins
  bit          pin_armed;
  bit          pin_init_prev;
  bit          pin_rx_init_prev;
  longint      pin_init_rise;
  bit          pin_rise_seen;
  bit          may_send;
  longint      may_send_since;
  longint      answer_by;
  int          pin_high;
  int          pin_last_seq;
  int          charged_f [NUM_VC];
  int          charged_p [NUM_VC];
  int          credited_f [NUM_VC];
  int          credited_p [NUM_VC];
  int          out_seq [$];
  int          out_len [$];
  int          out_flits;
  bit          pin_in_pkt;
  int          pin_vc;
  int          pin_len;
  int          pin_n;
  longint      reset_since;

  bit trace;

  initial
    trace = $test$plusargs($sformatf("trace_link%0d", LINK));

  function automatic int find_seq(int seq);
    foreach (retry_seq[i])
      if (retry_seq[i] == seq)
        return i;
    return -1;
  endfunction

  function automatic int mod1024(int value);
    return ((value % 1024) + 1024) % 1024;
  endfunction

  function automatic void clear_link(string why);
    foreach (retry_id[i]) begin
      pkts[retry_id[i]].lossy = 1;
      pkts[retry_id[i]].killable = 1;
    end
    retry_id.delete();
    retry_seq.delete();
    retry_flits = 0;
    next_seq = 0;
    replay = 0;
    replay_idx = 0;
    timer = 0;
    cur_active = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      fc[v] = 0;
      pc[v] = 0;
      returned[v] = 0;
      returned_pkts[v] = 0;
    end
    dut_expected = 0;
    nak_state = NAK_NONE;
    nak_required.delete();
    nak_deadline.delete();
    nak_allowed.delete();
    fault_outstanding = 0;
    asm_active = 0;
    rx_expected = 0;
    rx_nak_sent = 0;
    nak_now = 0;
    ack_pending = 0;
    for (int s = 0; s < 1024; s++)
      seen_valid[s] = 0;
    high_seq = 1023;
    lossy_output(LINK);
  endfunction

  function automatic void handshake(logic far_init);
    if (lk[LINK].nb_reset) begin
      if (hs != HS_RESET)
        clear_link("own reset");
      hs = HS_RESET;
    end else begin
      case (hs)
        HS_RESET: begin
          hs = HS_HOLD;
          hold_count = 0;
        end
        HS_HOLD: begin
          hold_count++;
          if (hold_count >= INIT_HOLD)
            hs = HS_WAIT;
        end
        HS_WAIT: begin
          if (!far_init) begin
            hs = HS_UP;
            up_since = cycle;
            ls[LINK].up_count++;
          end
        end
        default: begin
          if (far_init && !far_init_prev) begin
            clear_link("dut init");
            hs = HS_HOLD;
            hold_count = 0;
          end
        end
      endcase
    end
    far_init_prev = far_init;
    own_init = (hs == HS_RESET || hs == HS_HOLD);
    up = (hs == HS_UP) && (cycle >= up_since + UP_GUARD);
    ls[LINK].up = up;
  endfunction

  // transmitter: acknowledgements and credits from the dut
  function automatic void got_ack(int seq);
    int idx;
    int rel_ack;
    int rel_exp;
    ls[LINK].acks_seen++;
    if (trace)
      $display("trace link %0d cycle %0d: ack %0d, oldest %0d, outstanding %0d", LINK, cycle, seq,
               retry_seq.size() > 0 ? retry_seq[0] : -1, retry_seq.size());
    idx = find_seq(seq);
    if (idx < 0)
      return;
    rel_ack = mod1024(seq - retry_seq[0]);
    rel_exp = mod1024(dut_expected - retry_seq[0]);
    if (rel_ack >= rel_exp)
      fail($sformatf("link %0d: dut acknowledged seq %0d, but it can only have accepted up to %0d", LINK, seq, mod1024(dut_expected - 1)));
    for (int i = 0; i <= idx; i++) begin
      retry_flits -= pkts[retry_id[0]].len;
      void'(retry_id.pop_front());
      void'(retry_seq.pop_front());
    end
    timer = 0;
    if (replay) begin
      replay_idx -= idx + 1;
      if (replay_idx < 0)
        replay_idx = 0;
    end
    if (retry_id.size() == 0)
      fault_outstanding = 0;
  endfunction

  function automatic void got_nak(int seq);
    int idx;
    int pos;
    ls[LINK].naks_seen++;
    if (trace)
      $display("trace link %0d cycle %0d: nak %0d", LINK, cycle, seq);
    ls[LINK].last_nak = cycle;
    pos = -1;
    foreach (nak_required[i])
      if (nak_required[i] == seq) begin
        pos = i;
        break;
      end
    if (pos >= 0) begin
      nak_required.delete(pos);
      nak_deadline.delete(pos);
    end else begin
      foreach (nak_allowed[i])
        if (nak_allowed[i] == seq) begin
          pos = i;
          break;
        end
      if (pos >= 0)
        nak_allowed.delete(pos);
      else
        fail($sformatf("link %0d: dut sent a nak for seq %0d, but no copy of it failed (expected seq %0d)", LINK, seq, dut_expected));
    end
    idx = find_seq(seq);
    if (idx < 0)
      return;
    for (int i = 0; i < idx; i++) begin
      retry_flits -= pkts[retry_id[0]].len;
      void'(retry_id.pop_front());
      void'(retry_seq.pop_front());
    end
    timer = 0;
    replay = 1;
    replay_idx = 0;
    ls[LINK].nb_replays++;
  endfunction

  function automatic void tx_control(ctl_t cin);
    if (hs != HS_UP)
      return;
    for (int v = 0; v < NUM_VC; v++) begin
      if (cin.credit[v]) begin
        fc[v]++;
        if (fc[v] > FLIT_GRANT)
          fail($sformatf("link %0d: dut granted %0d flit credits on vc %0d, more than %0d", LINK, fc[v], v, FLIT_GRANT));
      end
      if (cin.pcredit[v]) begin
        pc[v]++;
        if (pc[v] > PKT_GRANT)
          fail($sformatf("link %0d: dut granted %0d packet credits on vc %0d, more than %0d", LINK, pc[v], v, PKT_GRANT));
      end
    end
    if (cin.nak)
      got_nak(int'(cin.ack_seq));
    else if (cin.ack)
      got_ack(int'(cin.ack_seq));
  endfunction

  function automatic void tx_timer();
    if (hs != HS_UP)
      return;
    if (retry_id.size() > 0) begin
      timer++;
      if (timer >= lk[LINK].timeout) begin
        ls[LINK].nb_timeouts++;
        if (trace)
          $display("trace link %0d cycle %0d: timeout", LINK, cycle);
        if (!fault_outstanding)
          fail($sformatf("link %0d: no acknowledgement for seq %0d within %0d cycles, and no copy was damaged",
                         LINK, retry_seq[0], lk[LINK].timeout));
        replay = 1;
        replay_idx = 0;
        timer = 0;
        ls[LINK].nb_replays++;
      end
    end else begin
      timer = 0;
    end
    while (nak_deadline.size() > 0 && nak_deadline[0] < cycle) begin
      fail($sformatf("link %0d: no nak for seq %0d after a damaged copy", LINK, nak_required[0]));
      void'(nak_required.pop_front());
      void'(nak_deadline.pop_front());
    end
  endfunction

  // transmitter: one copy of a packet, damaged or not, and what the dut will make of it
  function automatic void start_copy(int id, int seq, bit is_replay);
    int len;
    bit seq_fault;
    bit tail_fail;
    int kind;
    len = pkts[id].len;
    if (trace)
      $display("trace link %0d cycle %0d: send packet %0d seq %0d vc %0d len %0d%s, dut expects %0d", LINK, cycle, id, seq,
               pkts[id].src_vc, len, is_replay ? " replay" : "", dut_expected);
    cur_active = 1;
    cur_id = id;
    cur_seq = seq;
    cur_seq_sent = seq;
    cur_len = len;
    cur_vc = pkts[id].src_vc;
    cur_index = 0;
    cur_fault = 0;
    seq_fault = 0;
    if (seq != dut_expected) begin
      if (nak_state == NAK_NONE) begin
        nak_allowed.push_back(dut_expected);
        nak_state = NAK_MAYBE;
      end
      return;
    end
    if (pkts[id].no_room) begin
      // sent beyond the credits into a vc without room for it: the head must be refused with a nak,
      // and the replay is taken
      pkts[id].no_room = 0;
      fault_outstanding = 1;
      if (nak_state == NAK_NONE) begin
        nak_required.push_back(dut_expected);
        nak_deadline.push_back(cycle + 2 * 64 + NAK_WAIT + 16 * 4);
        nak_state = NAK_SENT;
      end else if (nak_state == NAK_MAYBE) begin
        nak_allowed.push_back(dut_expected);
      end
      return;
    end
    if (!pkts[id].no_fault) begin
      if (lk[LINK].tx_seq_fault_count > 0) begin
        lk[LINK].tx_seq_fault_count--;
        seq_fault = 1;
        cur_seq_sent = mod1024(seq + lk[LINK].tx_seq_delta);
      end else if (lk[LINK].tx_fault_count > 0 && (!lk[LINK].tx_fault_replay_only || is_replay)
                   && (lk[LINK].tx_fault_id == 0 || lk[LINK].tx_fault_id == id)) begin
        lk[LINK].tx_fault_count--;
        cur_fault = lk[LINK].tx_fault_kind;
        cur_fault_flit = lk[LINK].tx_fault_flit;
        cur_fault_bit = lk[LINK].tx_fault_bit;
      end else if (chance(lk[LINK].tx_fault_pct)) begin
        cur_fault = FAULT_RANDOM;
        cur_fault_flit = -1;
      end else begin
        cur_fault = -1;
      end
    end else begin
      cur_fault = -1;
    end
    if (seq_fault) begin
      cur_fault = -1;
      ls[LINK].seq_faults++;
      fault_outstanding = 1;
      if (nak_state == NAK_NONE) begin
        nak_allowed.push_back(dut_expected);
        nak_state = NAK_MAYBE;
      end
      return;
    end
    if (cur_fault == -1) begin
      cur_fault = 0;
      dut_expected = mod1024(dut_expected + 1);
      nak_state = NAK_NONE;
      ls[LINK].acc_pred++;
      if (pkts[id].route_err)
        ls[LINK].route_pred++;
      return;
    end

    // place of the damage
    if (cur_fault == FAULT_RANDOM) begin
      kind = urange(0, 4);
      if (len == 1 && kind >= 3)
        kind = urange(0, 1);
      case (kind)
        0: begin
          cur_fault = FAULT_DATA;
          cur_fault_flit = 0;
          cur_fault_bit = urange(52, 63);
        end
        1: begin
          cur_fault = FAULT_DATA;
          cur_fault_flit = 0;
          cur_fault_bit = urange(0, 35);
        end
        2: begin
          cur_fault = FAULT_DATA;
          cur_fault_flit = urange(0, len - 1);
          cur_fault_bit = urange(0, 63);
          if (cur_fault_flit == 0)
            cur_fault_bit = urange(0, 35);
        end
        3: begin
          cur_fault = FAULT_CRC;
          cur_fault_flit = len - 1;
          cur_fault_bit = urange(0, 31);
        end
        default: begin
          cur_fault = FAULT_CRC;
          cur_fault_flit = 0;
          cur_fault_bit = urange(0, 7);
        end
      endcase
    end
    if (cur_fault_flit < 0 || cur_fault_flit >= len)
      cur_fault_flit = len - 1;
    if (cur_fault == FAULT_CRC && cur_fault_flit == 0 && len > 1 && cur_fault_bit > 7)
      cur_fault_bit = cur_fault_bit % 8;
    if (len == 1)
      tail_fail = 0;
    else if (cur_fault == FAULT_DATA && cur_fault_flit == 0 && cur_fault_bit >= 52)
      tail_fail = 0;
    else if (cur_fault == FAULT_CRC && cur_fault_flit == 0)
      tail_fail = 0;
    else
      tail_fail = 1;
    if (tail_fail)
      pkts[id].killable = 1;
    ls[LINK].tx_faults++;
    ls[LINK].crc_pred++;
    fault_outstanding = 1;
    if (nak_state == NAK_NONE) begin
      nak_required.push_back(dut_expected);
      nak_deadline.push_back(cycle + 2 * 64 + NAK_WAIT + 16 * 4);
      nak_state = NAK_SENT;
    end else if (nak_state == NAK_MAYBE) begin
      nak_allowed.push_back(dut_expected);
    end
  endfunction

  function automatic flit_t next_flit();
    flit_t f;
    logic [63:0] data;
    f = '0;
    data = flit_data(cur_id, cur_index);
    f.valid = 1;
    f.data = data;
    f.head = (cur_index == 0);
    f.tail = (cur_index == cur_len - 1);
    f.vc = 3'(cur_vc);
    f.seq = 10'(cur_seq_sent);
    if (cur_index == 0)
      cur_crc = crc32_start(3'(cur_vc), 10'(cur_seq_sent));
    cur_crc = crc32_step(cur_crc, data);
    if (f.tail) begin
      f.crc = cur_crc;
      f.kill = pkts[cur_id].upstream_kill;
    end else if (f.head) begin
      f.crc = {24'b0, header_check(data, 3'(cur_vc), 10'(cur_seq_sent))};
    end
    if (cur_fault == FAULT_DATA && cur_fault_flit == cur_index)
      f.data[cur_fault_bit] = ~f.data[cur_fault_bit];
    if (cur_fault == FAULT_CRC && cur_fault_flit == cur_index)
      f.crc[cur_fault_bit] = ~f.crc[cur_fault_bit];
    cur_index++;
    if (f.tail)
      cur_active = 0;
    return f;
  endfunction

  function automatic flit_t tx_send();
    flit_t f;
    int id;
    int v;
    int len;
    int pick;
    f = '0;
    if ((lk[LINK].send_while_down && own_init) || (lk[LINK].send_while_waiting && hs != HS_UP)) begin
      // a neighbor that ignores the handshake, whose packets must never arrive
      if (!cur_active && src_size(LINK) > 0) begin
        id = src_pop(LINK);
        pkts[id].forbidden = 1;
        cur_active = 1;
        cur_id = id;
        cur_seq = 0;
        cur_seq_sent = 0;
        cur_len = pkts[id].len;
        cur_vc = pkts[id].src_vc;
        cur_index = 0;
        cur_fault = 0;
      end
      if (cur_active)
        f = next_flit();
      return f;
    end
    if (!up) begin
      cur_active = 0;
      return f;
    end
    if (!chance(lk[LINK].send_pct))
      return f;
    if (!cur_active) begin
      if (replay && replay_idx < retry_id.size()) begin
        start_copy(retry_id[replay_idx], retry_seq[replay_idx], 1);
        replay_idx++;
        if (replay_idx >= retry_id.size())
          replay = 0;
      end else begin
        replay = 0;
        if (src_size(LINK) > 0) begin
          // like an upstream router, whose vcs do not block each other, take the first of the next few
          // packets that has room, and pick a vc of its class round-robin unless the vc is fixed. A
          // packet of a fixed vc that waits for credits keeps the later packets off its vc where their
          // class has another, so that a stream of short packets cannot starve it
          bit waits [NUM_VC];
          waits = '{default: 0};
          pick = -1;
          for (int j = 0; j < src_size(LINK) && j < 8 && pick < 0; j++) begin
            id = src_peek(LINK, j);
            len = pkts[id].len;
            v = pkts[id].src_vc;
            if (!pkts[id].fixed_vc)
              for (int i = 1; i <= CLASS_VCS; i++) begin
                int c;
                c = pkts[id].src_cls * CLASS_VCS + (vc_rr + i) % CLASS_VCS;
                if (!waits[c] && fc[c] >= len && pc[c] >= 1) begin
                  v = c;
                  break;
                end
              end
            if (fc[v] + lk[LINK].credit_excess >= len && pc[v] >= 1 && (pkts[id].fixed_vc || !waits[v]))
              pick = j;
            else if (pkts[id].fixed_vc && CLASS_VCS > 1)
              waits[v] = 1;
          end
          if (pick < 0)
            ls[LINK].idle_credit++;
          else if (!(retry_id.size() < 128 && retry_flits + len <= 256))
            ls[LINK].idle_retry++;
          else begin
            void'(src_take(LINK, pick));
            if (!pkts[id].fixed_vc) begin
              pkts[id].src_vc = v;
              pkts[id].flow = flow_index(LINK, v, pkts[id].exp_port);
              vc_rr = v % CLASS_VCS;
            end
            fc[v] -= len;
            pc[v]--;
            retry_id.push_back(id);
            retry_seq.push_back(next_seq);
            retry_flits += len;
            enter(id);
            start_copy(id, next_seq, 0);
            next_seq = mod1024(next_seq + 1);
          end
        end else begin
          ls[LINK].idle_empty++;
        end
      end
    end
    if (cur_active)
      f = next_flit();
    return f;
  endfunction

  // receiver: flits from the dut
  function automatic void rx_head_checks(flit_t fin);
    int seq;
    seq = int'(fin.seq);
    asm_old = 0;
    if (seq == mod1024(high_seq + 1)) begin
      high_seq = seq;
    end else if (seen_valid[seq]) begin
      asm_old = 1;
    end else begin
      fail($sformatf("link %0d: dut sent seq %0d, but its last new packet was seq %0d", LINK, seq, high_seq));
    end
    asm_fault = 0;
    if (seq == rx_expected && lk[LINK].rx_fault_low) begin
      // damage a copy of the class whose credits at the dut are about to run out
      if (lk[LINK].rx_fault_count > 0 && vc_class(asm_vc) == lk[LINK].rx_fault_low_cls
          && returned[asm_vc] - asm_len < 16) begin
        lk[LINK].rx_fault_count--;
        asm_fault = 1;
      end
    end else if (seq == rx_expected) begin
      if (lk[LINK].rx_fault_count > 0 && (!lk[LINK].rx_fault_replay_only || asm_old)) begin
        lk[LINK].rx_fault_count--;
        asm_fault = 1;
      end else if (chance(lk[LINK].rx_fault_pct)) begin
        asm_fault = 1;
      end
    end
  endfunction

  function automatic void rx_tail_done(bit kill);
    int seq;
    int v;
    seq = asm_seq;
    v = asm_vc;
    if (!asm_old) begin
      seen_valid[seq] = 1;
      seen_vc[seq] = v;
      seen_len[seq] = asm_len;
      seen_kill[seq] = kill;
      seen_crc[seq] = asm_crc;
      seen_head[seq] = asm_flits[0];
    end else if (seen_vc[seq] != v || seen_len[seq] != asm_len || seen_kill[seq] != kill
                 || seen_crc[seq] != asm_crc || seen_head[seq] != asm_flits[0]) begin
      fail($sformatf("link %0d: replay of seq %0d differs from its first copy", LINK, seq));
    end
    if (seq != rx_expected)
      return;
    if (asm_fault) begin
      ls[LINK].rx_faults++;
      if (!rx_nak_sent) begin
        nak_now = 1;
        rx_nak_sent = 1;
        ls[LINK].rx_naks++;
      end
      return;
    end
    rx_expected = mod1024(rx_expected + 1);
    rx_nak_sent = 0;
    returned[v] -= asm_len;
    returned_pkts[v] -= 1;
    if (returned[v] < 0 || returned_pkts[v] < 0)
      fail($sformatf("link %0d: dut sent seq %0d on vc %0d beyond the credits returned (flits %0d, packets %0d)",
                     LINK, seq, v, returned[v], returned_pkts[v]));
    held[v] += asm_len;
    held_pkts[v]++;
    buf_len[v][buf_wr[v] % 256] = asm_len;
    buf_wr[v]++;
    ack_pending = 1;
    ack_seq_pending = seq;
    ls[LINK].rx_accepted++;
    ls[LINK].last_rx_accept = cycle;
    if (kill)
      ls[LINK].rx_killed++;
    if (vc_class(v) == 0)
      ls[LINK].rx_acc_cls0++;
    else
      ls[LINK].rx_acc_cls1++;
    deliver(LINK, v, kill, asm_n, asm_flits);
  endfunction

  function automatic void rx_flit(flit_t fin);
    if (!up) begin
      asm_active = 0;
      return;
    end
    if (!fin.valid)
      return;
    if (fin.head) begin
      if (asm_active)
        fail($sformatf("link %0d: head of seq %0d before the tail of seq %0d", LINK, fin.seq, asm_seq));
      asm_active = 1;
      asm_vc = int'(fin.vc);
      asm_seq = int'(fin.seq);
      asm_len = int'(fin.data[55:52]) + 1;
      asm_n = 0;
      asm_crc = crc32_start(fin.vc, fin.seq);
      if (!fin.tail && fin.crc != {24'b0, header_check(fin.data, fin.vc, fin.seq)})
        fail($sformatf("link %0d: seq %0d head carries crc %08h, header check is %02h",
                       LINK, fin.seq, fin.crc, header_check(fin.data, fin.vc, fin.seq)));
      if (int'(fin.vc) >= NUM_VC)
        fail($sformatf("link %0d: dut sent on vc %0d", LINK, fin.vc));
      rx_head_checks(fin);
    end else if (!asm_active) begin
      fail($sformatf("link %0d: flit without a head", LINK));
      return;
    end else begin
      if (int'(fin.vc) != asm_vc)
        fail($sformatf("link %0d: seq %0d changed vc from %0d to %0d", LINK, asm_seq, asm_vc, fin.vc));
      if (!fin.tail && fin.crc != 0)
        fail($sformatf("link %0d: seq %0d body flit carries crc %08h", LINK, asm_seq, fin.crc));
    end
    if (asm_n < 16)
      asm_flits[asm_n] = fin.data;
    asm_n++;
    asm_crc = crc32_step(asm_crc, fin.data);
    if (asm_n > asm_len && !fin.tail) begin
      fail($sformatf("link %0d: seq %0d runs past its length %0d", LINK, asm_seq, asm_len));
      asm_active = 0;
      return;
    end
    if (fin.tail) begin
      asm_active = 0;
      if (asm_n != asm_len) begin
        fail($sformatf("link %0d: seq %0d has %0d flits, length %0d", LINK, asm_seq, asm_n, asm_len));
        return;
      end
      if (fin.crc != asm_crc) begin
        fail($sformatf("link %0d: seq %0d crc %08h, computed %08h", LINK, asm_seq, fin.crc, asm_crc));
        return;
      end
      rx_tail_done(fin.kill);
    end
  endfunction

  function automatic ctl_t rx_control();
    ctl_t c;
    c = '0;
    if (hs != HS_UP)
      return c;
    if (nak_now) begin
      c.nak = 1;
      c.ack_seq = 10'(rx_expected);
      if (chance(lk[LINK].ack_with_nak_pct))
        c.ack = 1;
      nak_now = 0;
      ack_pending = 0;
    end else if (ack_pending && !lk[LINK].withhold_acks && (cycle % lk[LINK].ack_every) == 0) begin
      c.ack = 1;
      c.ack_seq = 10'(ack_seq_pending);
      ack_pending = 0;
    end else if (chance(lk[LINK].stale_pct)) begin
      // an acknowledgement for a number far from any outstanding one, which the dut must ignore
      if (chance(50)) begin
        c.ack = 1;
        c.ack_seq = 10'(mod1024(rx_expected - 300));
      end else begin
        c.nak = 1;
        c.ack_seq = 10'(mod1024(rx_expected + 300));
      end
    end
    if (up)
      for (int v = 0; v < NUM_VC; v++) begin
        if (!lk[LINK].hold_credit[v] && held[v] + returned[v] < FLIT_GRANT) begin
          c.credit[v] = 1;
          returned[v]++;
        end
        if (!lk[LINK].hold_credit[v] && held_pkts[v] + returned_pkts[v] < PKT_GRANT) begin
          c.pcredit[v] = 1;
          returned_pkts[v]++;
        end
      end
    return c;
  endfunction

  function automatic void drain();
    int v;
    if (!chance(lk[LINK].drain_pct))
      return;
    for (int i = 0; i < NUM_VC; i++) begin
      v = (drain_rr + 1 + i) % NUM_VC;
      if (held[v] > 0 && !lk[LINK].hold_drain[v]) begin
        held[v]--;
        buf_len[v][buf_rd[v] % 256]--;
        if (buf_len[v][buf_rd[v] % 256] == 0) begin
          buf_rd[v]++;
          held_pkts[v]--;
        end
        drain_rr = v;
        return;
      end
    end
  endfunction

  initial begin
    wp = 0;
    for (int i = 0; i < LINE; i++) begin
      line_to_dut[i] = '0;
      line_from_dut[i] = '0;
      ctl_to_dut[i] = '0;
      ctl_to_dut[i].init = 1;
      ctl_from_dut[i] = '0;
      ctl_from_dut[i].init = 1;
    end
    hs = HS_RESET;
    hold_count = 0;
    up_since = 0;
    far_init_prev = 1;
    own_init = 1;
    up = 0;
    retry_id.delete();
    retry_seq.delete();
    for (int v = 0; v < NUM_VC; v++) begin
      held[v] = 0;
      held_pkts[v] = 0;
      buf_rd[v] = 0;
      buf_wr[v] = 0;
      charged_f[v] = 0;
      charged_p[v] = 0;
      credited_f[v] = 0;
      credited_p[v] = 0;
    end
    drain_rr = 0;
    vc_rr = 0;
    clear_link("start");
    pin_armed = 0;
    pin_init_prev = 1;
    pin_rx_init_prev = 1;
    pin_init_rise = 0;
    pin_rise_seen = 0;
    may_send = 0;
    may_send_since = 0;
    answer_by = 0;
    pin_high = 1023;
    pin_last_seq = -1;
    out_seq.delete();
    out_len.delete();
    out_flits = 0;
    pin_in_pkt = 0;
    pin_vc = 0;
    pin_len = 0;
    pin_n = 0;
    reset_since = 0;
    rx_valid = 0;
    rx_data = 0;
    rx_head = 0;
    rx_tail = 0;
    rx_vc = 0;
    rx_seq = 0;
    rx_crc = 0;
    rx_kill = 0;
    rx_ack = 0;
    rx_nak = 0;
    rx_ack_seq = 0;
    rx_credit = 0;
    rx_pcredit = 0;
    rx_init = 1;
  end

  // a good one-flit packet on the pins, whatever the cable carries, for the cycles around a core reset
  function automatic flit_t poke_flit();
    flit_t f;
    int id;
    f = '0;
    id = forbidden_packet(LINK);
    f.valid = 1;
    f.data = flit_data(id, 0);
    f.head = 1;
    f.tail = 1;
    f.crc = crc32_step(crc32_start(3'd0, 10'd0), f.data);
    return f;
  endfunction

  // one cycle of the neighbor
  always @(posedge clk) begin : model
    flit_t fin;
    ctl_t  cin;
    flit_t fout;
    ctl_t  cout;
    int    rd;
    flit_t drive;
    ctl_t  drive_ctl;
    line_from_dut[wp] = '{valid: tx_valid, data: tx_data, head: tx_head, tail: tx_tail, vc: tx_vc, seq: tx_seq,
                          crc: tx_crc, kill: tx_kill};
    ctl_from_dut[wp] = '{ack: tx_ack, nak: tx_nak, ack_seq: tx_ack_seq, credit: 8'(tx_credit),
                         pcredit: 8'(tx_pcredit), init: tx_init};
    rd = (wp - lk[LINK].delay_in + LINE) % LINE;
    fin = line_from_dut[rd];
    cin = ctl_from_dut[rd];
    if (!fin.valid)
      fin = '0;

    handshake(cin.init);
    tx_control(cin);
    tx_timer();
    fout = tx_send();
    if (fout.valid)
      ls[LINK].sent_flits++;
    rx_flit(fin);
    cout = rx_control();
    cout.init = own_init;
    drain();
    ls[LINK].credits = 0;
    ls[LINK].pcredits = 0;
    ls[LINK].held_flits = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      ls[LINK].credits += fc[v];
      ls[LINK].pcredits += pc[v];
      ls[LINK].held_flits += held[v];
    end
    ls[LINK].src_pending = src_size(LINK);
    ls[LINK].retry_pending = retry_id.size();
    ls[LINK].hs = hs;
    ls[LINK].granted_flits = 0;
    ls[LINK].granted_pkts = 0;
    for (int v = 0; v < NUM_VC; v++) begin
      ls[LINK].granted_flits += returned[v];
      ls[LINK].granted_pkts += returned_pkts[v];
    end
    ls[LINK].timer = timer;
    ls[LINK].rx_busy = asm_active;

    line_to_dut[wp] = fout;
    ctl_to_dut[wp] = cout;
    rd = (wp - lk[LINK].delay_out + LINE) % LINE;
    drive = line_to_dut[rd];
    drive_ctl = ctl_to_dut[rd];
    if (lk[LINK].poke_cycles > 0) begin
      drive = poke_flit();
      lk[LINK].poke_cycles--;
    end
    rx_valid <= drive.valid;
    rx_data <= drive.data;
    rx_head <= drive.head;
    rx_tail <= drive.tail;
    rx_vc <= drive.vc;
    rx_seq <= drive.seq;
    rx_crc <= drive.crc;
    rx_kill <= drive.kill;
    rx_ack <= drive_ctl.ack;
    rx_nak <= drive_ctl.nak;
    rx_ack_seq <= drive_ctl.ack_seq;
    rx_credit <= drive_ctl.credit[NUM_VC-1:0];
    rx_pcredit <= drive_ctl.pcredit[NUM_VC-1:0];
    rx_init <= drive_ctl.init;
    wp = (wp + 1) % LINE;
  end

  // checks at the dut's own pins
  function automatic void pin_epoch();
    pin_high = 1023;
    pin_last_seq = -1;
    for (int v = 0; v < NUM_VC; v++) begin
      charged_f[v] = 0;
      charged_p[v] = 0;
      credited_f[v] = 0;
      credited_p[v] = 0;
    end
    out_seq.delete();
    out_len.delete();
    out_flits = 0;
    pin_in_pkt = 0;
  endfunction

  function automatic void pin_acks();
    int idx;
    if (!rx_ack && !rx_nak)
      return;
    idx = -1;
    foreach (out_seq[i])
      if (out_seq[i] == int'(rx_ack_seq)) begin
        idx = i;
        break;
      end
    if (idx < 0)
      return;
    if (!rx_nak)
      idx++;
    for (int i = 0; i < idx; i++) begin
      out_flits -= out_len[0];
      void'(out_seq.pop_front());
      void'(out_len.pop_front());
    end
  endfunction

  function automatic void pin_flit();
    int seq;
    int v;
    int len;
    if (!tx_valid)
      return;
    ls[LINK].pin_flits++;
    if (!tx_head)
      return;
    seq = int'(tx_seq);
    v = int'(tx_vc);
    len = int'(tx_data[55:52]) + 1;
    if (v >= NUM_VC)
      return;
    if (seq == mod1024(pin_high + 1)) begin
      pin_high = seq;
      charged_f[v] += len;
      charged_p[v]++;
      if (charged_f[v] > credited_f[v])
        fail($sformatf("link %0d: dut started seq %0d on vc %0d needing %0d flit credits, but only %0d had reached it",
                       LINK, seq, v, charged_f[v], credited_f[v]));
      if (charged_p[v] > credited_p[v])
        fail($sformatf("link %0d: dut started seq %0d on vc %0d without a packet credit (%0d of %0d)",
                       LINK, seq, v, charged_p[v], credited_p[v]));
      out_seq.push_back(seq);
      out_len.push_back(len);
      out_flits += len;
      if (out_seq.size() > 128)
        fail($sformatf("link %0d: %0d packets unacknowledged, the table holds 128", LINK, out_seq.size()));
      if (out_flits > 256)
        fail($sformatf("link %0d: %0d flits unacknowledged, the retry buffer holds 256", LINK, out_flits));
      if (out_seq.size() > ls[LINK].pin_max_pkts)
        ls[LINK].pin_max_pkts = out_seq.size();
      if (out_flits > ls[LINK].pin_max_flits)
        ls[LINK].pin_max_flits = out_flits;
      if (pin_last_seq >= 0 && seq != mod1024(pin_last_seq + 1))
        ls[LINK].dut_replays++;
    end else if (pin_last_seq < 0 || seq != mod1024(pin_last_seq + 1)) begin
      ls[LINK].dut_replays++;
    end
    pin_last_seq = seq;
  endfunction

  always @(posedge clk) begin : pins
    bit settled;
    if (!checks_on) begin
      pin_armed = 0;
    end else begin
      if (!pin_armed) begin
        pin_armed = 1;
        pin_init_prev = tx_init;
        pin_rx_init_prev = rx_init;
        pin_rise_seen = 0;
        may_send = 0;
        answer_by = 0;
        pin_epoch();
      end
      if (core_reset)
        reset_since = (reset_since == 0) ? cycle : reset_since;
      else
        reset_since = 0;
      if (core_hold && (!tx_init || tx_valid || tx_ack || tx_nak || tx_credit != 0 || tx_pcredit != 0))
        fail($sformatf("link %0d: after a core reset and before any enable, init %0d valid %0d ack %0d nak %0d credits %b %b",
                       LINK, tx_init, tx_valid, tx_ack, tx_nak, tx_credit, tx_pcredit));
      if (core_reset && reset_since != 0 && cycle > reset_since + 2) begin
        if (!tx_init)
          fail($sformatf("link %0d: init low during core reset", LINK));
        if (tx_valid)
          fail($sformatf("link %0d: flit sent during core reset", LINK));
      end

      if (!tx_init && pin_init_prev)
        ls[LINK].init_fall = cycle;
      if (tx_init && !pin_init_prev) begin
        ls[LINK].init_rises++;
        pin_init_rise = cycle;
        pin_rise_seen = 1;
        lossy_output(LINK);
        // the dut cuts what it is receiving now, before this end hears of it
        foreach (retry_id[i]) begin
          pkts[retry_id[i]].lossy = 1;
          pkts[retry_id[i]].killable = 1;
        end
      end
      if (!tx_init && pin_init_prev && pin_rise_seen && !core_reset && cycle - pin_init_rise < INIT_HOLD)
        fail($sformatf("link %0d: dut held init for %0d cycles", LINK, cycle - pin_init_rise));
      if (tx_init)
        pin_epoch();

      if (tx_init)
        may_send = 0;
      else if (!rx_init && !may_send) begin
        may_send = 1;
        may_send_since = cycle;
      end
      if (tx_valid && tx_init)
        fail($sformatf("link %0d: flit sent with init high (head %0d tail %0d vc %0d, init rose %0d cycles ago)",
                       LINK, tx_head, tx_tail, tx_vc, cycle - pin_init_rise));
      else if (tx_valid && !may_send)
        fail($sformatf("link %0d: flit sent before the neighbor's init was seen low", LINK));

      if (rx_init && !pin_rx_init_prev && may_send)
        answer_by = cycle + 16;
      if (tx_init)
        answer_by = 0;
      if (answer_by != 0 && cycle > answer_by) begin
        fail($sformatf("link %0d: dut did not answer the neighbor's init within 16 cycles", LINK));
        answer_by = 0;
      end

      settled = !core_reset && (cycle > enable_changed + 24);
      if (settled && !enable_cfg[LINK]) begin
        if (!tx_init)
          fail($sformatf("link %0d: disabled, but init is low", LINK));
        if (tx_credit != 0 || tx_pcredit != 0)
          fail($sformatf("link %0d: disabled, but returned credits", LINK));
      end

      if (!tx_init)
        for (int v = 0; v < NUM_VC; v++) begin
          credited_f[v] += int'(rx_credit[v]);
          credited_p[v] += int'(rx_pcredit[v]);
        end
      pin_acks();
      pin_flit();
      if (tx_nak)
        ls[LINK].pin_naks++;
      pin_init_prev = tx_init;
      pin_rx_init_prev = rx_init;
    end
  end

endmodule
