`include "rtr_config.vh"

module rtr_alloc #(
  parameter NUM_VC = `RTR_NUM_VC
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire [4:0]              out_enable,

  input  wire [5*2*NUM_VC-1:0]   req_valid,
  input  wire [5*2*NUM_VC*3-1:0] req_port,
  input  wire [5*2*NUM_VC-1:0]   req_class,
  input  wire [5*2*NUM_VC*4-1:0] req_len,
  input  wire [5*NUM_VC*9-1:0]   flits,

  input  wire [4*NUM_VC*8-1:0]   cred_flits,
  input  wire [4*NUM_VC*7-1:0]   cred_pkts,
  input  wire [4*9-1:0]          retry_free,
  input  wire [4*8-1:0]          table_free,
  input  wire [4:0]              eject_room,
  input  wire [4:0]              eject_room_less,

  output reg  [4:0]              gnt_valid,
  output reg  [5*3-1:0]          gnt_vc,
  output reg  [4:0]              out_valid,
  output reg  [5*3-1:0]          out_source,
  output reg  [5*3-1:0]          out_vc,
  output reg  [4:0]              chg_valid,
  output wire [5*3-1:0]          chg_vc,
  output reg  [5*4-1:0]          chg_len
);

  localparam INPUTS = 5;
  localparam LANES = INPUTS * NUM_VC;
  localparam HALF = NUM_VC / 2;
  localparam CLAIMS = 9;
  localparam [31:0] HALF_WORD = NUM_VC / 2;
  localparam [2:0] HALF_BASE = HALF_WORD[2:0];

  // a count less a charge of at most 16, limited to 0..32; counts of 48 and above always give 32
  function [5:0] room32;
    input [8:0] count;
    input [4:0] charge;
    reg   [6:0] difference;
    begin
      difference = {1'b0, count[5:0]} - {2'd0, charge};
      if (count[8:6] != 3'd0 || count[5:4] == 2'b11)
        room32 = 6'd32;
      else if (difference[6])
        room32 = 6'd0;
      else if (difference[5])
        room32 = 6'd32;
      else
        room32 = {1'b0, difference[4:0]};
    end
  endfunction

  function [4:0] clamp16;
    input [6:0] difference;
    begin
      if (difference[6])
        clamp16 = 5'd0;
      else if (difference[5:4] != 2'd0)
        clamp16 = 5'd16;
      else
        clamp16 = {1'b0, difference[3:0]};
    end
  endfunction

  genvar o;
  genvar w;
  genvar i;
  genvar v;
  genvar c;
  genvar d;

  // The state below already includes the grant made at the last edge, so the decision starts from
  // registers. Only what the partitions show is one grant behind: seen_q and second_q pick the flit
  // count and descriptor that account for it.

  // grant register, per lane (gnt_valid and gnt_vc are ports)
  reg  [LANES-1:0]    seen_q;
  reg  [LANES-1:0]    second_q;

  // grant register, per output (out_*, chg_valid and chg_len are ports; out_vc holds between heads)
  reg  [4:0]          recent_q;
  reg  [4:0]          older_q;
  reg  [4:0]          inject_granted_q;
  reg  [4:0]          link_head_q;
  reg  [CLAIMS-1:0]   inject_hold_q;

  // state after the last grant
  reg  [4:0]          held_q;
  reg  [LANES-1:0]    active_q;
  reg  [LANES*5-1:0]  lane_target_q;
  reg  [LANES*4-1:0]  lane_left_q;
  reg  [LANES-1:0]    last_vc_q;
  reg  [5*5-1:0]      last_input_q;
  reg  [4*NUM_VC-1:0] last_out_vc_q;
  reg  [CLAIMS-1:0]   claim_valid_q;
  reg  [CLAIMS-1:0]   claim_fresh_q;
  reg  [CLAIMS*LANES-1:0] claim_holder_q;
  reg  [CLAIMS-1:0]   claim_granted_q;
  reg  [CLAIMS-1:0]   next_claim_valid_q;
  reg  [CLAIMS*LANES-1:0] next_claim_holder_q;
  reg  [LANES-1:0]    hungry_q;
  reg  [LANES-1:0]    hungry_blocked_q;
  reg  [LANES*4-1:0]  hungry_slot_q;
  reg  [LANES*4-1:0]  hungry_len_q;
  reg  [CLAIMS*5-1:0] slot_room_q;
  reg  [CLAIMS-1:0]   short_slot_q;

  // charge of the grant register, kept apart from the partitions' copy: length (zero for none), VC
  // and whether it was a one-flit packet
  reg  [5*5-1:0]      charge_amount_q;
  reg  [4*NUM_VC-1:0] charge_vc_q;
  reg  [4:0]          single_q;

  // room registered from the partitions, less the charge of the grant register, also limited to 16
  // as it is and less one, for the requests
  reg  [4*2*6-1:0]    class_room_q;
  reg  [4*2*5-1:0]    class_fast_q;
  reg  [4*2*5-1:0]    class_less_q;
  reg  [4*2*HALF-1:0] class_best_q;
  reg  [4*NUM_VC-1:0] vc_full_q;

  wire [4:0] charged;

  generate
    for (o = 0; o < 4; o = o + 1) begin : g_charged
      assign charged[o] = |charge_vc_q[o*NUM_VC +: NUM_VC];
    end
  endgenerate

  assign charged[4] = |charge_amount_q[4*5 +: 5];

  // VC choice and claims, updated with the grant register. A claim made at the last edge outlives the
  // charge made there, because that grant was decided before the claim took effect. A holder granted
  // at the last edge hands its claim to the next holder chosen in that decision, or the claim ends:
  // a holder granted at the edge that made its claim has left, and the claim would block the output
  // for a cycle. All of this is read from registers, the holder's grant too, so that the requests
  // wait for no decode of the grant register.
  reg  [4*NUM_VC-1:0]     last_out_vc_now;
  reg  [CLAIMS-1:0]       claim_valid_now;
  reg  [CLAIMS*LANES-1:0] claim_holder_now;
  reg                     class_charged;
  integer                 view_index;

  always @* begin
    for (view_index = 0; view_index < CLAIMS; view_index = view_index + 1) begin
      claim_holder_now[view_index*LANES +: LANES] = claim_granted_q[view_index] ?
                                                    next_claim_holder_q[view_index*LANES +: LANES] :
                                                    claim_holder_q[view_index*LANES +: LANES];
    end
    for (view_index = 0; view_index < 8; view_index = view_index + 1) begin
      class_charged = |charge_vc_q[view_index*HALF +: HALF];
      last_out_vc_now[view_index*HALF +: HALF] = class_charged ? charge_vc_q[view_index*HALF +: HALF] :
                                                                 last_out_vc_q[view_index*HALF +: HALF];
      claim_valid_now[view_index] = claim_granted_q[view_index] ? next_claim_valid_q[view_index] :
                                    claim_valid_q[view_index] && !(class_charged && !claim_fresh_q[view_index]);
    end
    claim_valid_now[8] = claim_granted_q[8] ? next_claim_valid_q[8] :
                         claim_valid_q[8] && !(charged[4] && !claim_fresh_q[8]);
  end

  // Room of each output and class (slot 8 is the ejection queue), ahead of the requests. A head may
  // take an output only if no packet of several flits was granted there at the last edge, because that
  // packet holds it, so the requests subtract the one-flit charges alone, by choosing between two
  // registers. The reservations and the local port's hold take the whole charge, which is slower.
  wire [CLAIMS*5-1:0]   slot_room;
  wire [CLAIMS*5-1:0]   slot_fast;
  wire [4*2*3-1:0]      class_vc;
  wire [4*2*HALF-1:0]   class_pick;

  assign slot_room[8*5 +: 5] = clamp16({2'd0, eject_room} - {2'd0, charge_amount_q[4*5 +: 5]});
  assign slot_fast[8*5 +: 5] = single_q[4] ? clamp16({2'd0, eject_room_less}) : clamp16({2'd0, eject_room});

  generate
    for (o = 0; o < 4; o = o + 1) begin : g_room
      for (c = 0; c < 2; c = c + 1) begin : g_class
        wire [HALF-1:0] full = vc_full_q[o*NUM_VC + c*HALF +: HALF];
        wire [HALF-1:0] rotate_pick;
        wire [HALF-1:0] pick;
        wire [2:0]      pick_index;

        rtr_alloc_arb #(.WIDTH(HALF)) u_arb (
          .request (full),
          .last    (last_out_vc_now[o*NUM_VC + c*HALF +: HALF]),
          .grant   (rotate_pick)
        );

        assign pick = (|full) ? rotate_pick : class_best_q[(o*2+c)*HALF +: HALF];

        rtr_alloc_index #(.WIDTH(HALF)) u_index (
          .onehot (pick),
          .index  (pick_index)
        );

        // a charge in the other class is subtracted too, because the retry buffer is shared
        assign slot_room[(o*2+c)*5 +: 5] = clamp16({1'b0, class_room_q[(o*2+c)*6 +: 6]} - {2'd0, charge_amount_q[o*5 +: 5]});
        assign slot_fast[(o*2+c)*5 +: 5] = single_q[o] ? class_less_q[(o*2+c)*5 +: 5] : class_fast_q[(o*2+c)*5 +: 5];
        assign class_vc[(o*2+c)*3 +: 3] = ((c == 1) ? HALF_BASE : 3'd0) | pick_index;
        assign class_pick[(o*2+c)*HALF +: HALF] = pick;
      end
    end
  endgenerate

  // outputs open to a new head; a local-port flit reaches the crossbar two cycles sooner than a link's,
  // so a link's last grant blocks a local-port head for two cycles, and a waiting local-port head
  // holds new link heads off once its round-robin turn comes, until it is granted
  wire [4:0] out_free = ~held_q & out_enable;
  wire [4:0] inject_free = out_free & ~recent_q & ~older_q;
  wire [4:0] inject_wants;
  wire [3:0] inject_slot;
  wire       inject_fits;

  // lane requests; both presented descriptors are judged, and the grant register picks one late
  wire [LANES-1:0]   lane_request;
  wire [LANES*5-1:0] lane_target;
  wire [LANES-1:0]   lane_class;
  wire [LANES*4-1:0] lane_len;
  wire [LANES*5-1:0] lane_amount;
  wire [LANES*4-1:0] lane_next_left;
  wire [LANES-1:0]   lane_tail;
  wire [LANES-1:0]   lane_hungry;
  wire [LANES-1:0]   lane_blocked;
  wire [LANES*4-1:0] lane_slot;

  generate
    for (i = 0; i < INPUTS; i = i + 1) begin : g_input_lane
      for (v = 0; v < NUM_VC; v = v + 1) begin : g_lane
        localparam LANE = i*NUM_VC + v;

        wire [CLAIMS-1:0] blocking;

        for (c = 0; c < CLAIMS; c = c + 1) begin : g_claim
          assign blocking[c] = claim_valid_now[c] && !claim_holder_now[c*LANES + LANE];
        end

        // per slot: the output takes a head from this lane now
        wire [CLAIMS-1:0] open_slot;
        wire [CLAIMS-1:0] enabled_slot;

        for (c = 0; c < CLAIMS; c = c + 1) begin : g_slot
          if (i == 4) begin : g_inject_open
            assign open_slot[c] = inject_free[c/2] && !blocking[c];
          end else begin : g_link_open
            assign open_slot[c] = out_free[c/2] && !(inject_hold_q[c] && !inject_granted_q[c/2]) && !blocking[c];
          end
          assign enabled_slot[c] = out_enable[c/2];
        end

        wire [1:0] head_ok;
        wire [1:0] hungry;
        wire [1:0] reserved;
        wire [1:0] wanted;
        wire [1:0] whole;
        wire [9:0] onehot;
        wire [7:0] slot;

        for (d = 0; d < 2; d = d + 1) begin : g_desc
          wire              valid = req_valid[LANE*2+d];
          wire [2:0]        port = req_port[(LANE*2+d)*3 +: 3];
          wire              class_bit = req_class[LANE*2+d];
          wire [3:0]        len = req_len[(LANE*2+d)*4 +: 4];
          wire [4:0]        port_onehot = (port < 3'd5) ? (5'b00001 << port) : 5'b00000;
          wire [3:0]        desc_slot = {port, (port == 3'd4) ? 1'b0 : class_bit};
          wire [CLAIMS-1:0] slot_onehot;
          wire [CLAIMS-1:0] fits;

          // the length is compared with every slot's room at once, and the slot picks the answer
          for (c = 0; c < CLAIMS; c = c + 1) begin : g_fit
            assign slot_onehot[c] = valid && desc_slot == c;
            assign fits[c] = slot_fast[c*5 +: 5] > {1'b0, len};
          end

          wire       enabled = |(slot_onehot & enabled_slot);

          assign head_ok[d] = |(slot_onehot & open_slot & fits);
          assign hungry[d] = enabled;
          assign reserved[d] = |(slot_onehot & blocking);
          assign onehot[d*5 +: 5] = port_onehot;
          assign slot[d*4 +: 4] = desc_slot;

          if (LANE == 4*NUM_VC) begin : g_local
            wire [4:0] whole_room = (port == 3'd4) ? slot_room[8*5 +: 5] : slot_room[{port[1:0], class_bit}*5 +: 5];

            assign wanted[d] = enabled && !(|(slot_onehot & blocking));
            assign whole[d] = whole_room > {1'b0, len};
          end else begin : g_link
            assign wanted[d] = 1'b0;
            assign whole[d] = 1'b0;
          end
        end

        wire       second = second_q[LANE];
        wire [8:0] count = flits[LANE*9 +: 9];
        wire       flit_ok = seen_q[LANE] ? (count[8:1] != 8'd0) : (count != 9'd0);
        wire       waiting = !active_q[LANE] && flit_ok;
        wire [3:0] desc_len = second ? req_len[(LANE*2+1)*4 +: 4] : req_len[LANE*2*4 +: 4];
        wire [3:0] left = lane_left_q[LANE*4 +: 4];

        assign lane_request[LANE] = active_q[LANE] ? flit_ok : (waiting && head_ok[second]);
        assign lane_hungry[LANE] = waiting && hungry[second];
        assign lane_blocked[LANE] = reserved[second];
        assign lane_target[LANE*5 +: 5] = active_q[LANE] ? lane_target_q[LANE*5 +: 5] : onehot[second*5 +: 5];
        assign lane_class[LANE] = second ? req_class[LANE*2+1] : req_class[LANE*2];
        assign lane_len[LANE*4 +: 4] = desc_len;
        assign lane_amount[LANE*5 +: 5] = {1'b0, desc_len} + 5'd1;
        assign lane_next_left[LANE*4 +: 4] = active_q[LANE] ? left - 4'd1 : desc_len;
        assign lane_tail[LANE] = lane_next_left[LANE*4 +: 4] == 4'd0;
        assign lane_slot[LANE*4 +: 4] = slot[second*4 +: 4];

        if (LANE == 4*NUM_VC) begin : g_inject
          assign inject_wants = (waiting && wanted[second]) ? onehot[second*5 +: 5] : 5'd0;
          assign inject_slot = slot[second*4 +: 4];
          assign inject_fits = whole[second];
        end
      end
    end
  endgenerate

  // input stage: one lane per input
  wire [LANES-1:0] lane_pick;
  wire [5*3-1:0]   lane_pick_index;

  generate
    for (i = 0; i < INPUTS; i = i + 1) begin : g_input_arb
      rtr_alloc_arb #(.WIDTH(NUM_VC)) u_arb (
        .request (lane_request[i*NUM_VC +: NUM_VC]),
        .last    (last_vc_q[i*NUM_VC +: NUM_VC]),
        .grant   (lane_pick[i*NUM_VC +: NUM_VC])
      );

      rtr_alloc_index #(.WIDTH(NUM_VC)) u_index (
        .onehot (lane_pick[i*NUM_VC +: NUM_VC]),
        .index  (lane_pick_index[i*3 +: 3])
      );
    end
  endgenerate

  reg     [5*5-1:0] in_target;
  reg     [4:0]     in_head;
  reg     [4:0]     in_class;
  reg     [5*4-1:0] in_len;
  reg     [5*5-1:0] in_amount;
  reg     [4:0]     in_tail;
  integer           in_index;
  integer           lane_index;

  always @* begin
    for (in_index = 0; in_index < INPUTS; in_index = in_index + 1) begin
      in_target[in_index*5 +: 5] = 5'd0;
      in_head[in_index] = 1'b0;
      in_class[in_index] = 1'b0;
      in_len[in_index*4 +: 4] = 4'd0;
      in_amount[in_index*5 +: 5] = 5'd0;
      in_tail[in_index] = 1'b0;
      for (lane_index = in_index*NUM_VC; lane_index < (in_index+1)*NUM_VC; lane_index = lane_index + 1)
        if (lane_pick[lane_index]) begin
          in_target[in_index*5 +: 5] = in_target[in_index*5 +: 5] | lane_target[lane_index*5 +: 5];
          in_head[in_index] = in_head[in_index] | ~active_q[lane_index];
          in_class[in_index] = in_class[in_index] | lane_class[lane_index];
          in_len[in_index*4 +: 4] = in_len[in_index*4 +: 4] | lane_len[lane_index*4 +: 4];
          if (!active_q[lane_index])
            in_amount[in_index*5 +: 5] = in_amount[in_index*5 +: 5] | lane_amount[lane_index*5 +: 5];
          in_tail[in_index] = in_tail[in_index] | lane_tail[lane_index];
        end
    end
  end

  // The local port's turn comes when no link input between the last grant and the local port in
  // round-robin order has a head waiting for the output, whatever its room, or only one does and its
  // input stage asks for the free output now. That one is then the first requester in this order, so
  // the turn needs no result of the output arbiter.
  reg [4:0] inject_turn;
  reg [3:0] link_ahead;
  reg [3:0] link_granted;
  reg       ahead;
  integer   turn_output;
  integer   turn_lane;

  always @* begin
    for (turn_output = 0; turn_output < 5; turn_output = turn_output + 1) begin
      link_ahead = 4'd0;
      ahead = last_input_q[turn_output*5 + 4];
      for (turn_lane = 0; turn_lane < 4*NUM_VC; turn_lane = turn_lane + 1) begin
        if (turn_lane % NUM_VC == 0 && turn_lane > 0)
          ahead = ahead | last_input_q[turn_output*5 + turn_lane/NUM_VC - 1];
        if (ahead && lane_hungry[turn_lane] && lane_target[turn_lane*5 + turn_output])
          link_ahead[turn_lane/NUM_VC] = 1'b1;
      end
      link_granted = {in_target[3*5 + turn_output], in_target[2*5 + turn_output], in_target[1*5 + turn_output],
                      in_target[turn_output]} & {4{out_free[turn_output]}};
      inject_turn[turn_output] = !(link_ahead[0] && link_ahead[1]) && !(link_ahead[0] && link_ahead[2]) &&
                                 !(link_ahead[0] && link_ahead[3]) && !(link_ahead[1] && link_ahead[2]) &&
                                 !(link_ahead[1] && link_ahead[3]) && !(link_ahead[2] && link_ahead[3]) &&
                                 !(|(link_ahead & ~link_granted));
    end
  end

  // The hold keeps the local head's own slot whatever its room. The output's other class is held
  // only while the local head has room for the whole packet, because a class-1 head held for a
  // class-0 head that waits for room could close the class-1 cycle of its ring.
  wire [4:0]        inject_holding;
  wire [4:0]        inject_keep;
  wire [CLAIMS-1:0] inject_hold_next;

  generate
    for (o = 0; o < 5; o = o + 1) begin : g_inject_hold
      if (o < 4) begin : g_link_output
        assign inject_holding[o] = inject_hold_q[o*2] | inject_hold_q[o*2+1];
      end else begin : g_eject_output
        assign inject_holding[o] = inject_hold_q[8];
      end
    end

    for (c = 0; c < CLAIMS; c = c + 1) begin : g_inject_slot
      assign inject_hold_next[c] = inject_keep[c/2] && (inject_slot == c || inject_fits);
    end
  endgenerate

  // A hold set in the decision that granted a link head there is judged again, because that grant
  // moved the round-robin past the local port's turn.
  assign inject_keep = inject_wants & ~inject_granted_q & (inject_turn | (inject_holding & ~link_head_q));

  // output stage: one input per output
  wire [5*5-1:0] out_pick;
  wire [5*3-1:0] out_pick_index;
  wire [4:0]     input_won;

  generate
    for (o = 0; o < 5; o = o + 1) begin : g_output_arb
      wire [4:0] request;

      for (i = 0; i < INPUTS; i = i + 1) begin : g_request
        assign request[i] = in_target[i*5 + o];
      end

      rtr_alloc_arb #(.WIDTH(5)) u_arb (
        .request (request),
        .last    (last_input_q[o*5 +: 5]),
        .grant   (out_pick[o*5 +: 5])
      );

      rtr_alloc_index #(.WIDTH(5)) u_index (
        .onehot (out_pick[o*5 +: 5]),
        .index  (out_pick_index[o*3 +: 3])
      );
    end

    for (i = 0; i < INPUTS; i = i + 1) begin : g_won
      assign input_won[i] = out_pick[i] | out_pick[5+i] | out_pick[10+i] | out_pick[15+i] | out_pick[20+i];
    end
  endgenerate

  reg     [4:0]     out_won;
  reg     [4:0]     out_head;
  reg     [4:0]     out_class;
  reg     [5*4-1:0] out_len;
  reg     [5*5-1:0] out_amount;
  reg     [4:0]     out_tail;
  reg     [5*3-1:0] out_next_vc;
  reg     [4*NUM_VC-1:0] out_charge_vc;
  integer           out_index;
  integer           from_index;

  always @* begin
    for (out_index = 0; out_index < 5; out_index = out_index + 1) begin
      out_won[out_index] = |out_pick[out_index*5 +: 5];
      out_head[out_index] = 1'b0;
      out_class[out_index] = 1'b0;
      out_len[out_index*4 +: 4] = 4'd0;
      out_amount[out_index*5 +: 5] = 5'd0;
      out_tail[out_index] = 1'b0;
      for (from_index = 0; from_index < INPUTS; from_index = from_index + 1)
        if (out_pick[out_index*5 + from_index]) begin
          out_head[out_index] = out_head[out_index] | in_head[from_index];
          out_class[out_index] = out_class[out_index] | in_class[from_index];
          out_len[out_index*4 +: 4] = out_len[out_index*4 +: 4] | in_len[from_index*4 +: 4];
          out_amount[out_index*5 +: 5] = out_amount[out_index*5 +: 5] | in_amount[from_index*5 +: 5];
          out_tail[out_index] = out_tail[out_index] | in_tail[from_index];
        end

      // a body flit keeps the VC of its head, which the output still holds
      out_next_vc[out_index*3 +: 3] = out_vc[out_index*3 +: 3];
      if (out_index < 4 && out_won[out_index] && out_head[out_index])
        out_next_vc[out_index*3 +: 3] = class_vc[(out_index*2 + (out_class[out_index] ? 1 : 0))*3 +: 3];
      if (out_index < 4) begin
        out_charge_vc[out_index*NUM_VC +: HALF] = (out_won[out_index] && out_head[out_index] && !out_class[out_index]) ?
                                                  class_pick[out_index*2*HALF +: HALF] : {HALF{1'b0}};
        out_charge_vc[out_index*NUM_VC + HALF +: HALF] = (out_won[out_index] && out_head[out_index] && out_class[out_index]) ?
                                                         class_pick[(out_index*2 + 1)*HALF +: HALF] : {HALF{1'b0}};
      end
    end
  end

  // Starvation of the decision at the last edge, judged now from registered copies of its heads and
  // of the room it saw with the whole charge, so that the slow room check stays off the requests.
  // The reservations come out of the same cycle as if starvation had been registered. A slot needs a
  // reservation when a head there had too little room or was held off by another's reservation, and
  // the reservation goes round-robin among every head that waits there, whatever its own room. That
  // need is registered once more, which keeps the choice as short as the room check.
  wire [LANES-1:0]  lane_short;
  reg  [CLAIMS-1:0] slot_short;
  wire [LANES-1:0]  lane_starving;
  wire [LANES-1:0] starve_pick;
  reg  [5*4-1:0]   starve_pick_slot;
  reg  [4:0]       input_starving;
  integer          starve_index;
  integer          starve_lane;
  integer          short_lane;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_hungry
      wire [3:0] hungry_slot = hungry_slot_q[i*4 +: 4];
      wire [4:0] hungry_room = (hungry_slot < 4'd9) ? slot_room_q[hungry_slot*5 +: 5] : 5'd0;

      assign lane_short[i] = hungry_q[i] && (hungry_blocked_q[i] || !(hungry_room > {1'b0, hungry_len_q[i*4 +: 4]}));
      assign lane_starving[i] = hungry_q[i] && hungry_slot < 4'd9 && short_slot_q[hungry_slot];
    end

    for (i = 0; i < INPUTS; i = i + 1) begin : g_starve_arb
      rtr_alloc_arb #(.WIDTH(NUM_VC)) u_arb (
        .request (lane_starving[i*NUM_VC +: NUM_VC]),
        .last    (last_vc_q[i*NUM_VC +: NUM_VC]),
        .grant   (starve_pick[i*NUM_VC +: NUM_VC])
      );
    end
  endgenerate

  always @* begin
    slot_short = {CLAIMS{1'b0}};
    for (short_lane = 0; short_lane < LANES; short_lane = short_lane + 1)
      if (lane_short[short_lane] && hungry_slot_q[short_lane*4 +: 4] < 4'd9)
        slot_short[hungry_slot_q[short_lane*4 +: 4]] = 1'b1;
  end

  always @* begin
    for (starve_index = 0; starve_index < INPUTS; starve_index = starve_index + 1) begin
      input_starving[starve_index] = |lane_starving[starve_index*NUM_VC +: NUM_VC];
      starve_pick_slot[starve_index*4 +: 4] = 4'd0;
      for (starve_lane = starve_index*NUM_VC; starve_lane < (starve_index+1)*NUM_VC; starve_lane = starve_lane + 1)
        if (starve_pick[starve_lane])
          starve_pick_slot[starve_index*4 +: 4] = starve_pick_slot[starve_index*4 +: 4] | hungry_slot_q[starve_lane*4 +: 4];
    end
  end

  // reservations, chosen from the starvation of the decision at the last edge
  wire [CLAIMS-1:0]       claim_candidate;
  wire [CLAIMS*LANES-1:0] claim_new_holder;

  generate
    for (c = 0; c < CLAIMS; c = c + 1) begin : g_claim_pick
      wire [4:0] starving;
      wire [4:0] input_pick;

      for (i = 0; i < INPUTS; i = i + 1) begin : g_in
        assign starving[i] = input_starving[i] && starve_pick_slot[i*4 +: 4] == c &&
                             !(|(seen_q[i*NUM_VC +: NUM_VC] & starve_pick[i*NUM_VC +: NUM_VC]));
      end

      rtr_alloc_arb #(.WIDTH(5)) u_arb (
        .request (starving),
        .last    (last_input_q[(c/2)*5 +: 5]),
        .grant   (input_pick)
      );

      for (i = 0; i < INPUTS; i = i + 1) begin : g_holder
        assign claim_new_holder[c*LANES + i*NUM_VC +: NUM_VC] = input_pick[i] ? starve_pick[i*NUM_VC +: NUM_VC] :
                                                                               {NUM_VC{1'b0}};
      end

      assign claim_candidate[c] = |starving;
    end
  endgenerate

  // The next holder of each claim in force, chosen in every decision as if its holder were granted
  // now: round-robin after the holder's input among the heads that wait there now, whatever their
  // room, with the VC taken in the input's round-robin order. It takes the claim at the edge that
  // grants the holder, so that no decision runs without one.
  wire [CLAIMS-1:0]       next_claim_valid;
  wire [CLAIMS*LANES-1:0] next_claim_holder;

  generate
    for (c = 0; c < CLAIMS; c = c + 1) begin : g_next_claim
      wire [LANES-1:0] waiting_here;
      wire [LANES-1:0] lane_pick_here;
      wire [4:0]       input_waiting;
      wire [4:0]       holder_input;
      wire [4:0]       input_pick;

      for (i = 0; i < LANES; i = i + 1) begin : g_lane
        assign waiting_here[i] = lane_hungry[i] && lane_slot[i*4 +: 4] == c && slot_short[c] &&
                                 !claim_holder_now[c*LANES + i];
      end

      for (i = 0; i < INPUTS; i = i + 1) begin : g_in
        rtr_alloc_arb #(.WIDTH(NUM_VC)) u_arb (
          .request (waiting_here[i*NUM_VC +: NUM_VC]),
          .last    (last_vc_q[i*NUM_VC +: NUM_VC]),
          .grant   (lane_pick_here[i*NUM_VC +: NUM_VC])
        );

        assign input_waiting[i] = |waiting_here[i*NUM_VC +: NUM_VC];
        assign holder_input[i] = |claim_holder_now[c*LANES + i*NUM_VC +: NUM_VC];
        assign next_claim_holder[c*LANES + i*NUM_VC +: NUM_VC] = input_pick[i] ? lane_pick_here[i*NUM_VC +: NUM_VC] :
                                                                                {NUM_VC{1'b0}};
      end

      rtr_alloc_arb #(.WIDTH(5)) u_arb (
        .request (input_waiting),
        .last    (holder_input),
        .grant   (input_pick)
      );

      assign next_claim_valid[c] = claim_valid_now[c] && |input_waiting;
    end
  endgenerate

  // room registers
  generate
    for (o = 0; o < 4; o = o + 1) begin : g_room_reg
      wire [4:0]          charge = charge_amount_q[o*5 +: 5];
      wire [5:0]          retry = room32(retry_free[o*9 +: 9], charge);
      wire                table_ok = table_free[o*8 +: 8] > {7'd0, charged[o]} + 8'd1;
      wire [NUM_VC*6-1:0] vc_room;
      wire [NUM_VC-1:0]   vc_full;

      for (w = 0; w < NUM_VC; w = w + 1) begin : g_vc
        wire       hit = charge_vc_q[o*NUM_VC + w];
        wire [6:0] packets = cred_pkts[(o*NUM_VC+w)*7 +: 7];
        wire       packet_ok = packets > {6'd0, hit} + 7'd1;
        wire [5:0] credit = room32({1'b0, cred_flits[(o*NUM_VC+w)*8 +: 8]}, hit ? charge : 5'd0);

        assign vc_room[w*6 +: 6] = packet_ok ? credit : 6'd0;
        assign vc_full[w] = packet_ok && credit[5];
      end

      for (c = 0; c < 2; c = c + 1) begin : g_class
        reg [HALF*6-1:0] value;
        reg [HALF*3-1:0] index;
        reg [5:0]        best;
        reg [HALF-1:0]   best_onehot;
        wire [5:0]       room = !table_ok ? 6'd0 : (best < retry) ? best : retry;
        wire [4:0]       room_fast = clamp16({1'b0, room});
        wire [4:0]       room_less = clamp16({1'b0, room} - 7'd1);
        integer          k;
        integer          step;

        // pairwise maximum, the lower VC on a tie
        always @* begin
          for (k = 0; k < HALF; k = k + 1) begin
            value[k*6 +: 6] = vc_room[(c*HALF+k)*6 +: 6];
            index[k*3 +: 3] = k[2:0];
          end
          for (step = 1; step < HALF; step = step * 2)
            for (k = 0; k + step < HALF; k = k + 2*step)
              if (value[(k+step)*6 +: 6] > value[k*6 +: 6]) begin
                value[k*6 +: 6] = value[(k+step)*6 +: 6];
                index[k*3 +: 3] = index[(k+step)*3 +: 3];
              end
          best = value[5:0];
          best_onehot = {HALF{1'b0}};
          for (k = 0; k < HALF; k = k + 1)
            best_onehot[k] = index[2:0] == k[2:0];
        end

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            class_room_q[(o*2+c)*6 +: 6] <= 6'd0;
            class_fast_q[(o*2+c)*5 +: 5] <= 5'd0;
            class_less_q[(o*2+c)*5 +: 5] <= 5'd0;
            class_best_q[(o*2+c)*HALF +: HALF] <= {HALF{1'b0}};
          end else begin
            class_room_q[(o*2+c)*6 +: 6] <= room;
            class_fast_q[(o*2+c)*5 +: 5] <= room_fast;
            class_less_q[(o*2+c)*5 +: 5] <= room_less;
            class_best_q[(o*2+c)*HALF +: HALF] <= best_onehot;
          end
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          vc_full_q[o*NUM_VC +: NUM_VC] <= {NUM_VC{1'b0}};
        else
          vc_full_q[o*NUM_VC +: NUM_VC] <= vc_full & {NUM_VC{retry[5] && table_ok}};
      end
    end
  endgenerate

  // claims keep their holder while valid, and pass to the next holder when it is granted
  reg     [CLAIMS-1:0]       claim_kept;
  reg     [CLAIMS*LANES-1:0] claim_next_holder;
  integer                    next_index;

  always @* begin
    for (next_index = 0; next_index < CLAIMS; next_index = next_index + 1) begin
      claim_kept[next_index] = claim_valid_now[next_index];
      claim_next_holder[next_index*LANES +: LANES] = claim_kept[next_index] ? claim_holder_now[next_index*LANES +: LANES] :
                                                                             claim_new_holder[next_index*LANES +: LANES];
    end
  end

  // next state of the lanes and outputs that win
  reg     [LANES-1:0]   lane_won;
  reg     [LANES*5-1:0] lane_target_next;
  reg     [LANES*4-1:0] lane_left_next;
  reg     [LANES-1:0]   last_vc_next;
  reg     [5*5-1:0]     last_input_next;
  reg     [CLAIMS-1:0]  claim_granted_next;
  integer               won_lane;
  integer               won_port;
  integer               granted_index;

  always @* begin
    for (won_lane = 0; won_lane < LANES; won_lane = won_lane + 1) begin
      lane_won[won_lane] = lane_pick[won_lane] && input_won[won_lane/NUM_VC];
      lane_target_next[won_lane*5 +: 5] = lane_won[won_lane] ? lane_target[won_lane*5 +: 5] : lane_target_q[won_lane*5 +: 5];
      lane_left_next[won_lane*4 +: 4] = lane_won[won_lane] ? lane_next_left[won_lane*4 +: 4] : lane_left_q[won_lane*4 +: 4];
      last_vc_next[won_lane] = input_won[won_lane/NUM_VC] ? lane_pick[won_lane] : last_vc_q[won_lane];
    end
    for (won_port = 0; won_port < 5; won_port = won_port + 1)
      last_input_next[won_port*5 +: 5] = out_won[won_port] ? out_pick[won_port*5 +: 5] : last_input_q[won_port*5 +: 5];
    for (granted_index = 0; granted_index < CLAIMS; granted_index = granted_index + 1)
      claim_granted_next[granted_index] = |(claim_next_holder[granted_index*LANES +: LANES] & lane_won);
  end

  // grant register and state

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gnt_valid <= 5'd0;
      gnt_vc <= 15'd0;
      seen_q <= {LANES{1'b0}};
      second_q <= {LANES{1'b0}};
      out_valid <= 5'd0;
      out_source <= 15'd0;
      out_vc <= 15'd0;
      chg_valid <= 5'd0;
      chg_len <= 20'd0;
      charge_amount_q <= 25'd0;
      charge_vc_q <= {(4*NUM_VC){1'b0}};
      single_q <= 5'd0;
      recent_q <= 5'd0;
      older_q <= 5'd0;
      inject_granted_q <= 5'd0;
      link_head_q <= 5'd0;
      inject_hold_q <= {CLAIMS{1'b0}};
      held_q <= 5'd0;
      active_q <= {LANES{1'b0}};
      lane_target_q <= {(LANES*5){1'b0}};
      lane_left_q <= {(LANES*4){1'b0}};
      last_vc_q <= {LANES{1'b0}};
      last_input_q <= 25'd0;
      last_out_vc_q <= {(4*NUM_VC){1'b0}};
      claim_valid_q <= {CLAIMS{1'b0}};
      claim_fresh_q <= {CLAIMS{1'b0}};
      claim_holder_q <= {(CLAIMS*LANES){1'b0}};
      claim_granted_q <= {CLAIMS{1'b0}};
      next_claim_valid_q <= {CLAIMS{1'b0}};
      next_claim_holder_q <= {(CLAIMS*LANES){1'b0}};
      hungry_q <= {LANES{1'b0}};
      hungry_blocked_q <= {LANES{1'b0}};
      hungry_slot_q <= {(LANES*4){1'b0}};
      hungry_len_q <= {(LANES*4){1'b0}};
      slot_room_q <= {(CLAIMS*5){1'b0}};
      short_slot_q <= {CLAIMS{1'b0}};
    end else begin
      gnt_valid <= input_won;
      gnt_vc <= lane_pick_index;
      seen_q <= lane_won;
      second_q <= lane_won & lane_tail;

      out_valid <= out_won;
      out_source <= out_pick_index;
      out_vc <= out_next_vc;
      chg_valid <= out_won & out_head;
      chg_len <= out_len;
      charge_amount_q <= out_amount;
      charge_vc_q <= out_charge_vc;
      single_q <= out_won & out_head & out_tail;
      older_q <= recent_q;
      recent_q <= out_won & ~{out_pick[24], out_pick[19], out_pick[14], out_pick[9], out_pick[4]};
      inject_granted_q <= {out_pick[24], out_pick[19], out_pick[14], out_pick[9], out_pick[4]};
      link_head_q <= out_won & out_head & ~{out_pick[24], out_pick[19], out_pick[14], out_pick[9], out_pick[4]};
      inject_hold_q <= inject_hold_next;

      held_q <= (out_won & ~out_tail) | (~out_won & held_q);
      active_q <= (lane_won & ~lane_tail) | (~lane_won & active_q);
      lane_target_q <= lane_target_next;
      lane_left_q <= lane_left_next;
      last_vc_q <= last_vc_next;
      last_input_q <= last_input_next;
      last_out_vc_q <= last_out_vc_now;

      hungry_q <= lane_hungry;
      hungry_blocked_q <= lane_blocked;
      hungry_slot_q <= lane_slot;
      hungry_len_q <= lane_len;
      slot_room_q <= slot_room;
      short_slot_q <= slot_short;

      claim_valid_q <= claim_kept | claim_candidate;
      claim_fresh_q <= claim_candidate & ~claim_kept;
      claim_holder_q <= claim_next_holder;
      claim_granted_q <= claim_granted_next;
      next_claim_valid_q <= next_claim_valid;
      next_claim_holder_q <= next_claim_holder;
    end
  end

  assign chg_vc = out_vc;

endmodule
