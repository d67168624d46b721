import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import rtr_ref as ref  # noqa: E402
from rtr_ref import LOCAL, PLUS_X, MINUS_X, PLUS_Y, MINUS_Y  # noqa: E402


def crc32_mpeg2_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF if crc & 0x80000000 else (crc << 1) & 0xFFFFFFFF
    return crc


def test_crc32_matches_byte_wise_crc():
    assert crc32_mpeg2_bytes(b"123456789") == 0x0376E6E7
    word = int.from_bytes(b"12345678", "big")
    assert ref.crc32_step(0xFFFFFFFF, word) == crc32_mpeg2_bytes(b"12345678")


def test_packet_crc_seeds_vc_and_seq():
    flits = [ref.make_head(1, 2, 2, 5), 0x0123456789ABCDEF]
    assert ref.packet_crc(0, 0, flits) != ref.packet_crc(1, 0, flits)
    assert ref.packet_crc(0, 0, flits) != ref.packet_crc(0, 1, flits)
    crc = 0xFFFFFFFF ^ (3 << 10 | 17)
    for f in flits:
        crc = ref.crc32_step(crc, f)
    assert ref.packet_crc(3, 17, flits) == crc


def test_header_check_sees_every_header_bit():
    head = ref.make_head(3, 4, 16, 0x1234)
    good = ref.header_check(head, 2, 100)
    for bit in range(52, 64):
        assert ref.header_check(head ^ (1 << bit), 2, 100) != good
    assert ref.header_check(head ^ 1, 2, 100) == good
    assert ref.header_check(head, 3, 100) != good
    assert ref.header_check(head, 2, 101) != good


def test_route_x_first_shorter_way_and_tie_to_plus():
    cfg = ref.Config(node_x=1, node_y=1, size_x=3, size_y=3)
    assert ref.route(cfg, 2, 0).port == PLUS_X
    assert ref.route(cfg, 0, 3).port == MINUS_X
    assert ref.route(cfg, 3, 1).port == PLUS_X        # distance 2 of 4, a tie
    assert ref.route(cfg, 1, 3).port == PLUS_Y        # tie in y
    assert ref.route(cfg, 1, 0).port == MINUS_Y
    assert ref.route(cfg, 1, 1) == ref.Route(LOCAL, 0)


def test_dateline_class():
    edge = ref.Config(node_x=3, node_y=0, size_x=3, size_y=3)
    assert ref.route(edge, 0, 0, LOCAL) == ref.Route(PLUS_X, 1)          # wrap link
    assert ref.route(edge, 0, 0, MINUS_X, 0) == ref.Route(PLUS_X, 1)
    assert ref.route(edge, 2, 0, PLUS_X, 0).port == MINUS_X             # back the other way, not the wrap
    assert ref.route(edge, 3, 3, MINUS_X, 1) == ref.Route(MINUS_Y, 1)    # y = 0 going -Y is the wrap
    assert ref.route(edge, 3, 1, MINUS_X, 1) == ref.Route(PLUS_Y, 0)     # turn into Y resets the class
    inner = ref.Config(node_x=1, node_y=1, size_x=3, size_y=3)
    assert ref.route(inner, 2, 1, MINUS_X, 1) == ref.Route(PLUS_X, 1)    # straight keeps class 1
    assert ref.route(inner, 2, 1, MINUS_X, 0) == ref.Route(PLUS_X, 0)
    assert ref.route(inner, 1, 2, MINUS_Y, 1) == ref.Route(PLUS_Y, 1)


def test_turning_back_takes_class_0_unless_it_wraps():
    inner = ref.Config(node_x=1, node_y=1, size_x=3, size_y=3)
    assert ref.route(inner, 2, 1, PLUS_X, 1) == ref.Route(PLUS_X, 0)
    assert ref.route(inner, 0, 1, MINUS_X, 1) == ref.Route(MINUS_X, 0)
    assert ref.route(inner, 1, 2, PLUS_Y, 1) == ref.Route(PLUS_Y, 0)
    corner = ref.Config(node_x=0, node_y=0, size_x=3, size_y=3)
    assert ref.route(corner, 3, 0, MINUS_X, 1) == ref.Route(MINUS_X, 1)  # the turn is onto the wrap link
    assert ref.route(corner, 1, 0, PLUS_X, 1) == ref.Route(PLUS_X, 0)


def test_agreeing_nodes_never_turn_a_packet_back():
    for size_x in range(16):
        cfg = ref.Config(size_x=size_x, size_y=15 - size_x)
        for sx in range(size_x + 1):
            for dx in range(size_x + 1):
                for dy in range(16 - size_x):
                    hops = ref.path(cfg, sx, 0, dx, dy)
                    ports = [p for _, _, p, _ in hops[1:]]
                    for arrived, (x, y, _, _) in zip(ports, hops[1:]):
                        node = ref.Config(x, y, cfg.size_x, cfg.size_y)
                        assert ref.route(node, dx, dy, arrived).port != arrived


def test_routing_error_goes_local():
    cfg = ref.Config(node_x=0, node_y=0, size_x=2, size_y=1)
    assert ref.route(cfg, 3, 0) == ref.Route(LOCAL, 0, True)
    assert ref.route(cfg, 0, 2, PLUS_X, 1) == ref.Route(LOCAL, 0, True)
    assert not ref.route(cfg, 2, 1).error


def test_paths_cross_each_dateline_once():
    cfg = ref.Config(size_x=4, size_y=3)
    for sx in range(5):
        for sy in range(4):
            for dx in range(5):
                for dy in range(4):
                    hops = ref.path(cfg, sx, sy, dx, dy)
                    assert (hops[-1][0], hops[-1][1]) == (dx, dy)
                    assert len(hops) - 1 <= 5 // 2 + 4 // 2
                    classes = [c for _, _, _, c in hops[1:]]
                    # class 1 is never left for 0 within one dimension
                    for (x0, y0, p0, c0), (x1, y1, p1, c1) in zip(hops[1:], hops[2:]):
                        if p0 // 2 == p1 // 2 and c0 == 1:
                            assert c1 == 1
                    assert all(c in (0, 1) for c in classes)


def test_receiver_naks_once_and_a_failed_replay_waits_for_timeout():
    rx = ref.LinkReceiver()
    assert rx.receive(ref.Copy(0, 0, 4)) == "accept"
    assert rx.receive(ref.Copy(1, 0, 4, crc_ok=False)) == "nullify"
    assert rx.naks == [1]
    assert rx.receive(ref.Copy(2, 0, 4)) == "discard"
    assert rx.receive(ref.Copy(1, 0, 4, crc_ok=False), holds_nullified=True) == "drop"
    assert rx.naks == [1]
    assert rx.receive(ref.Copy(1, 0, 4)) == "accept"
    assert rx.receive(ref.Copy(2, 0, 1, crc_ok=False)) == "discard"
    assert rx.naks == [1, 2]
    assert rx.crc_errors == 3
    assert rx.accepted == 2


def test_receiver_header_failure_and_duplicates():
    rx = ref.LinkReceiver()
    assert rx.receive(ref.Copy(0, 1, 16, header_ok=False)) == "discard"
    assert rx.naks == [0]
    assert rx.receive(ref.Copy(0, 1, 16)) == "accept"
    assert rx.receive(ref.Copy(0, 1, 16)) == "discard"
    assert rx.receive(ref.Copy(5, 1, 16)) == "discard"
    assert rx.naks == [0]
    assert rx.expected == 1


def test_transmitter_go_back_n():
    tx = ref.Transmitter()
    for name in "abcd":
        tx.send_new(name)
    tx.ack(0)
    tx.nak(2)                      # acknowledges 1, replays 2 and 3
    assert [s for s, _ in tx.outstanding] == [2, 3]
    assert tx.sent[-2:] == [(2, "c"), (3, "d")]
    tx.nak(9)                      # not outstanding
    assert tx.replays == 1
    tx.control(ack=True, nak=True, seq=3)    # taken as the nak
    assert [s for s, _ in tx.outstanding] == [3]
    assert tx.replays == 2
    tx.expire()
    assert tx.timeouts == 1 and tx.replays == 3
    tx.ack(3)
    tx.expire()
    assert tx.timeouts == 1


def test_credit_return_keeps_the_reserve():
    cr = ref.CreditReturn(4)
    total = [0] * 4
    total_pkts = [0] * 4
    for _ in range(200):
        flits, pkts = cr.step()
        for vc in range(4):
            total[vc] += flits[vc]
            total_pkts[vc] += pkts[vc]
    assert total == [48] * 4 and total_pkts == [47] * 4
    cr.accept(0, 16)
    assert cr.step()[0][0] is False
    cr.drain(0, 16, packet_done=True)
    returned = sum(cr.step()[0][0] for _ in range(20))
    assert returned == 16
    with pytest.raises(ValueError):
        cr.accept(1, 49)


def test_credits_after_handshake_leave_room_for_held_packets():
    cr = ref.CreditReturn(2)
    for _ in range(200):
        cr.step()
    cr.accept(0, 40)
    cr.handshake()
    returned = sum(cr.step()[0][0] for _ in range(500))
    assert returned == 112 - 40


def test_injection_framing():
    inj = ref.Injector()
    head = ref.make_head(1, 0, 4)
    inj.flit(head, True, False)
    inj.flit(1, False, True)                   # early tail, filled to 4
    assert inj.packets[-1].kill and len(inj.packets[-1].flits) == 4
    inj.flit(ref.make_head(1, 0, 2), True, False)
    inj.flit(2, False, False)                  # stated tail without inj_tail: cut
    inj.flit(3, False, False)
    inj.flit(4, False, True)
    assert inj.packets[-1].kill and len(inj.packets[-1].flits) == 2
    inj.flit(5, False, False)                  # no head where one is due
    inj.flit(6, False, True)
    inj.flit(ref.make_head(1, 0, 1), True, True)
    assert not inj.packets[-1].kill
    assert len(inj.packets) == 3
    assert inj.faults == 3


def test_router_counts_and_ejects():
    cfg = ref.Config(node_x=1, node_y=1, size_x=3, size_y=3)
    router = ref.Router(cfg)
    # a nullified copy and its replay from link 1 to the local port
    assert router.link_copy(MINUS_X, ref.Copy(0, 2, 4, crc_ok=False, packet="p"), 1, 1) == "nullify"
    assert router.link_copy(MINUS_X, ref.Copy(0, 2, 4, packet="p"), 1, 1) == "accept"
    assert [d.kill for d in router.outputs[LOCAL]] == [True, False]
    assert router.flow(MINUS_X, 2, LOCAL) == ["p"]
    # a routing error from a link
    assert router.link_copy(MINUS_X, ref.Copy(1, 2, 1, packet="q"), 9, 1) == "accept"
    assert router.outputs[LOCAL][-1].kill
    # an injected packet to +X and one with a late tail
    router.inject([(ref.make_head(2, 1, 1), True, True)])
    router.inject([(ref.make_head(2, 1, 2), True, False), (0, False, False), (0, False, True)])
    assert [d.kill for d in router.outputs[PLUS_X]] == [False, True]
    assert router.counter(MINUS_X, ref.LINK_ACCEPTED) == 2
    assert router.counter(MINUS_X, ref.LINK_CRC_ERRORS) == 1
    assert router.counter(MINUS_X, ref.LINK_NAKS) == 1
    assert router.counter(MINUS_X, ref.LINK_ROUTE_ERRORS) == 1
    assert router.counter(LOCAL, ref.LOCAL_INJECTED) == 2
    assert router.counter(LOCAL, ref.LOCAL_FRAMING) == 1
    assert router.counter(LOCAL, ref.LOCAL_EJECTED) == 3
    assert router.counter(LOCAL, ref.LOCAL_KILLED) == 2


def test_counters_saturate():
    router = ref.Router(ref.Config())
    router.count(0, 0, 0xFFFE)
    router.count(0, 0, 5)
    assert router.counter(0, 0) == 0xFFFF


def test_route_table_is_current():
    path = os.path.join(os.path.dirname(__file__), "cases", "route_cases.hex")
    with open(path) as f:
        assert f.read() == ref.route_table()
