Reset and memory BIST on the netlists
=====================================

Both simulations run in Icarus on the netlists given by ``GATE_PORT_NETLIST``
and ``GATE_TOP_NETLIST`` (each level's ``final.v`` unless set), with the same
cell models as the scan shift simulation: the kit's Verilog with a clock-to-Q
delay of 0.1 ns on every flip-flop, the kit's SRAM model and the kit's clock
gate. Cells start unknown, so the simulation is four-state from the first
edge.

Control outputs after reset
---------------------------

``make reset-sim`` simulates the partition alone and then the top with the
four partitions. Every input is 0 apart from the clocks (``clk`` at 7.41 ns,
``pclk`` at 20 ns), and ``rst_n`` and ``presetn`` are low together for eight
``clk`` cycles. From two cycles into the reset until 200 ``clk`` cycles after
it, every control output is sampled at each falling edge of either clock and
must be 0 or 1. The control outputs are those named in ``CONTROL_OUTPUTS`` of
``scripts/netlist_sim.py``.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
   * - top
     - ``apb_pready``, ``apb_pslverr``, ``inj_ready``, ``ej_valid``,
       ``ej_head``, ``ej_tail``, ``ej_kill``, and of each link ``valid``,
       ``head``, ``tail``, ``kill``, ``ack``, ``nak``, ``credit``, ``pcredit``
       and ``init``
   * - partition (alone, and each of ``u_port0`` to ``u_port3`` in the top)
     - the link outputs above, ``bist_busy``, ``bist_done``, ``bist_fail``,
       ``st_link_up``, ``st_idle``, the six ``ev_*`` pulses,
       ``sw_req_valid``, ``sw_rd_valid``, ``sw_rd_head``, ``sw_rd_tail``,
       ``sw_rd_kill``, ``sw_flits``, ``sw_cred_flits``, ``sw_cred_pkts``,
       ``sw_retry_free`` and ``sw_table_free``

That is 30 outputs (95 bits) of the partition and 163 outputs (431 bits) of
the top with its partitions. Data, sequence numbers, CRCs and descriptor
fields are not held, because they may stay unknown until their valid bit
rises. After the reset every link holds ``init`` at 1, ``st_idle`` is 1, and
``sw_retry_free`` and ``sw_table_free`` read 256 and 128.

The failing case (``RESET_ARGS="--break-reset rtr_port/bist_done"``) ties
``RESET_B`` of the register behind the partition's ``bist_done`` high in a copy
of the netlist. The register holds its value until the next start, so it
stays unknown::

   reset: holding RESET_B of bist_done$_DFFE_PN0P_ high, the register behind rtr_port/bist_done
   reset: unknown bist_done = x at 15000 ps
   RESET FAIL

The same change to ``tx_valid`` was not caught, because that register takes a
known value at the first clock edge inside the reset. The check watches the
outputs, not the registers' reset pins.

Memory BIST through APB
-----------------------

``make mbist-sim`` runs ``tb/netlist/rtr_mbist_tb.v`` on the top with the four
partitions. The script writes the top's port declarations and the instance
``dut`` from the netlist into the build folder, and the bench includes them.
After both resets the bench reads ``ID``, ``STATUS`` (idle bits 0x1F0) and
``ENABLE`` (0), checks that a ``BIST_START`` to an enabled port completes with
``apb_pslverr`` and starts nothing, disables the port again, and starts the
BIST of all four disabled ports with one write of 0xF. It then polls
``BIST_STATUS`` until every done bit is set and requires 0x0000000F (done,
no fail, none busy), and reads ``STATUS`` again.

The March test ends about 1,587 ``clk`` cycles after the start. The failing
case (``MBIST_ARGS="--break-sram 5"``) ties bit 5 of ``A_BIST_DIN`` of the
first memory of the partition (``u_ibuf_hi.u_macro``) to 0 in a copy of the
netlist, and every partition reports a fail::

   mbist: BIST_STATUS 000000ff about 1587 clk cycles after the start
   mbist: result FAIL

Runs
----

.. list-table::
   :header-rows: 1

   * - partition netlist
     - top netlist
     - reset
     - reset, top (s)
     - memory BIST
     - BIST (s)
   * - synthesized
     - synthesized
     - pass
     - 8
     - pass, 0x0000000F
     - 25
   * - synthesized, ``bist_done`` without reset
     - synthesized
     - fail, exit 1
     - 2 (partition)
     - 
     - 
   * - synthesized, one memory bit tied to 0
     - synthesized
     - 
     - 
     - fail, 0x000000FF, exit 1
     - 17
   * - placed by the flow of a9756cb
     - placed
     - pass
     - 12
     - pass, 0x0000000F
     - 42
   * - placed by the flow of 5bee279
     - placed
     - pass
     - 15
     - pass, 0x0000000F
     - 33
   * - after the clock tree
     - placed
     - pass
     - 14
     - pass, 0x0000000F
     - 46
   * - routed (``final.v`` of 17:39)
     - placed
     - pass
     - 16
     - pass, 0x0000000F
     - 57

Each simulation compiles in 2 to 13 s.

Not checked
-----------

Both checks ran on the routed partition (``build/pnr/rtr_port/final.v``, from
the a9756cb flow) inside the placed top. No routed top exists yet, so neither
has run on the final netlists of both levels. The memory BIST passing on the
final netlist, which the requirements ask for, therefore still waits for the
top's ``final.v``. The partition after its clock tree is a netlist written from
``build/pnr/rtr_port/5_cts.odb`` with the 26 buffers of ``flow/cts.tcl`` that
share their names with nets renamed, because Icarus refuses the netlist as
written. The top was placed with ``flow/place.tcl`` as in 5bee279 and the
partition views of ``build/rtr_port``, whose ports equal those of the current
partition. The SRAM model is the kit's behavioral one, without timing. The resets are simulated once, together, from
an unknown start; a reset alone and resets in mid-traffic are covered by the
RTL bench only.

Commands, on RTL at a9756cb (synthesized netlists from
``make BUILD=build/h_scan synth-port synth-top``, placed netlists as in the
scan shift simulation)::

   make BUILD=build/h_scan reset-sim GATE_PORT_NETLIST=build/h_scan/rtr_port/synth.v \
     GATE_TOP_NETLIST=build/h_scan/rtr_top/synth.v
   make BUILD=build/h_scan mbist-sim GATE_PORT_NETLIST=build/h_scan/rtr_port/synth.v \
     GATE_TOP_NETLIST=build/h_scan/rtr_top/synth.v
   make BUILD=build/h_scan reset-sim mbist-sim GATE_PORT_NETLIST=build/h_scan/port_final/final.v \
     GATE_TOP_NETLIST=build/h_scan/place_fixed/rtr_top/4_place.v

Memory BIST on the final netlists
---------------------------------

``make mbist-sim`` was run on the final netlists of both levels: the
partition's ``final.v`` of the release run at a922ff1 and the top's
``final.v`` placed and routed at 0a77407 on that partition, with the kit's
cell models and the kit's SRAM models (``RM_IHPSG13_2P_256x32_c2_bm_bist``
over its ideal behavioral core), scripts as of 955e4be. The target now
runs two benches. The first is ``tb/netlist/rtr_mbist_tb.v`` as described
above. The second, ``tests/cases/mbist_refusal_tb.v``, checks the refusals
that the interface manual gives for ``BIST_START`` (Registers, and Where
requests meet). It starts the BIST on an enabled port and expects
``apb_pslverr`` with ``BIST_STATUS`` left at 0. It then disables the port and
starts its BIST, and 20 ``pclk`` cycles later expects busy (0x100), a
refused second start of the same port, and a refused start of the busy port
together with the idle ``u_port1``, after which only port 0 may be busy. It
polls until done, requires 0x00000001, starts once more and requires the
same. It counts the cycles in which ``u_port0.bist_busy`` is high.

.. list-table:: BIST on the final netlists
   :header-rows: 1

   * - run
     - result
     - status at the end
     - BIST length
     - simulation (s)
   * - all four ports, ``rtr_mbist_tb.v``
     - pass
     - 0x0000000F
     - about 1,587 ``clk`` cycles from the write to the last poll
     - 67
   * - refusals, ``mbist_refusal_tb.v``
     - pass
     - 0x00000001 after each of two runs
     - 1,555 ``clk`` cycles of ``bist_busy`` each
     - 116
   * - ``--break-sram 5``, all four ports
     - fail, exit 2
     - 0x000000FF
     - about 1,587
     - 65
   * - ``--break-sram 5``, refusals
     - fail, exit 1
     - 0x00000011
     - 1,555
     - 81
   * - ``--break-busy``, all four ports
     - pass
     - 0x0000000F
     - about 1,587
     - 62
   * - ``--break-busy``, refusals
     - fail, exit 2
     - 0x00000003
     - not seen
     - 120

The refusal bench's log on the final netlists::

   mbist: write 00000001 to 004, pslverr 0
   mbist: write 00000001 to 014, pslverr 1
   mbist: write 00000000 to 004, pslverr 0
   mbist: write 00000001 to 014, pslverr 0
   mbist: write 00000001 to 014, pslverr 1
   mbist: write 00000003 to 014, pslverr 1
   mbist: u_port0 busy for 1555 clk cycles
   mbist: BIST_STATUS 00000001 about 1587 clk cycles after the start

The 1,587 cycles of the first bench are the time to the poll that saw every
done bit, so they carry up to one APB read (about 14 ``clk`` cycles) of
polling. The 1,555 cycles are exact. ``--break-sram 5`` is the failing case
described above, and it fails both benches. ``--break-busy`` (new) ties the
D input of the partition's ``bist_busy`` register to 0 in a copy of the
netlist, so the top never sees a port busy. The first bench still passes,
because it only reads the done bits at the end, while the refusal bench
fails::

   mbist: tying D of bist_busy$_DFFE_PN0P_, the register behind rtr_port/bist_busy, to 0
   mbist: read 018 gave 00000000, error 0, expected 00000100 under mask 00000fff
   mbist: write 00000001 to 014 completed with error 0, expected 1
   mbist: write 00000003 to 014 completed with error 0, expected 1
   mbist: second run gave 00000003 after 0 runs, expected 00000001 after 2
   MBIST FAIL

So during the BIST the port's ``STATUS`` idle bit stays 1, and the busy
flag alone refuses a second start. A start on a disabled port that still
holds packets (idle bit 0) needs link traffic, which these benches do not
drive; the RTL bench's ``regs`` run covers it. With the top's final netlist
now present, the memory BIST passes on the final netlists of both levels,
which the earlier paragraph under Not checked was still waiting for.

Commands, in a build holding the two final netlists::

   make mbist-sim
   make mbist-sim GATE=build/gate_busy MBIST_ARGS=--break-busy
   make mbist-sim GATE=build/gate_sram MBIST_ARGS="--break-sram 5"
   python3 scripts/netlist_sim.py mbist --top rtr_top --out build/gate_sram/mbist_refusal \
     --bench tests/cases/mbist_refusal_tb.v --break-sram 5 build/rtr_port/final.v build/rtr_top/final.v

The last command is needed because make stops at the first bench's failure.
