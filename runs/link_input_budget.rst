Link inputs: the partition's budget and flat timing
===================================================

Release 1.5's flat timing met setup by 2 ps, on the link input
``rx2_valid`` into ``u_port2``'s CRC register, a path that the partition
alone reads at +0.090 ns. This record finds where the 0.088 ns go, and
gives the partition's last repair round the link inputs' measured arrival.

What was run
------------

By hand, on the build of release 1.5 (``make signoff`` at f7164ce):

- OpenSTA on both levels' sign-off netlists and parasitics, read as
  ``make flat-timing`` reads them (``scripts/flat_read.tcl``, func mode,
  slow corner, one session): every endpoint within 0.4 ns of setup, each
  with its start point, then the full clock paths of the ``rx2_valid``
  path and the arrival at each partition's first clock buffer.
- OpenROAD on the partition's sign-off database and parasitics with
  ``constraints/rtr_port_func.sdc`` at the slow corner: the worst setup
  slack from each input group and to each output group.

Flat endpoints within 0.4 ns
----------------------------

.. list-table:: func, slow corner, release 1.5 (253 endpoints within 0.4 ns)
   :header-rows: 1

   * - start point
     - end point
     - endpoints
     - worst (ns)
   * - ``rx*_valid``
     - ``u_port*/u_rx.crc_data[*]``
     - 53
     - +0.002
   * - ``u_alloc.class_charged``
     - the allocator's arbiters and lanes
     - 12 and 16
     - +0.094, +0.103
   * - ``u_port*/sw_req_len[*]``
     - the allocator's lanes
     - 8
     - +0.117

Every other class starts at +0.123 ns or more, and none of them is another
link input. The partition alone reads its input groups as follows: of the
link inputs, ``rx_valid`` +0.090 ns and ``rx_data`` +1.932 ns, every
other one +2.3 ns or more; of the inputs from the top, ``sw_in_data``
+0.065 ns, ``sw_gnt_vc`` +0.090 ns, ``rst_n`` +0.215 ns and the rest
+0.228 ns or more.

Where the 0.088 ns go
---------------------

The partition's constraints give the link inputs 3.1 ns after the mean
arrival at its registers: the specification's 2.9 ns at the top's pins and
0.2 ns for the top's side. The two runs' paths of ``rx2_valid`` to
``u_port2/u_rx.crc_data[25]``, term by term:

.. list-table::
   :header-rows: 1

   * - term
     - flat
     - partition alone
     - the top's part
   * - reference register's clock (late)
     - 3.614 ns (``u_port3/u_tx.u_table.entries[683]``)
     - 2.372 ns
     -
   * - input delay
     - 2.900 ns
     - 3.100 ns
     - -0.200 ns
   * - to the partition's input buffer
     - 0.116 ns (pin and the top's ``buf_8``)
     - 0.010 ns
     - +0.106 ns
   * - first clock buffer of ``u_port2``, late / early
     - 1.481 / 1.340 ns
     - 0.313 / 0.283 ns
     - 1.168 / 1.057 ns
   * - capture clock (early)
     - 2.982 ns
     - 1.926 ns
     -
   * - slack
     - +0.002 ns
     - +0.090 ns
     -

- The top's tree adds 1.168 ns late and 1.057 ns early at ``u_port2``'s
  first clock buffer. The reference is timed late and the capture early,
  and an input delay's reference shares no clock path that the pessimism
  removal credits (0.000 ns in the flat path), so 0.111 ns of on-chip
  variation fall on the path, which the partition alone, clocked from its
  pin, does not see.
- The flat run's reference register, at the mean arrival over both
  levels' registers, is in ``u_port3``: 3.614 - 1.168 - 2.372 = 0.074 ns
  later than ``u_port2``'s first clock buffer plus the partition's own
  reference latency. Of that, 0.029 ns is ``u_port3``'s first clock buffer
  (1.51 ns) after ``u_port2``'s, and 0.045 ns its place in ``u_port3``'s
  tree.
- The top's input buffer and wire take 0.106 ns more than the partition's
  own input.

Together 0.291 ns against the 0.2 ns of the budget: the input reaches the
partition at 3.191 ns, 0.091 ns late, which is the difference of the two
slacks (0.088 ns) within 3 ps of slew.

The path itself is weak: the input buffer (``buf_2``) drives 0.26 pF to six
loads and three ``buf_1`` stages follow with slews of 0.46 to 0.80 ns. The
partition's last eco round repairs to a 0.1 ns margin and met this path at
+0.090 ns, so it left it alone.

Change
------

The partition's two eco rounds became stages of their own (``eco-1-port``
and ``eco-port``), and the last round also reads
``constraints/rtr_port_eco.sdc``, which times the link inputs at 3.4 ns:
the measured 3.191 ns and about 0.2 ns for a top rebuilt on the new
partition. The sign-off, the finishing stage and the views keep the plan's
3.1 ns. Only ``rx_valid`` of the link inputs came within 1.9 ns of the
budget, so the change reaches that net alone.

Result on the partition
-----------------------

The last round of release 1.6's run (``make signoff`` at 5119906,
``signoff_release_1_6.rst``; 3,697 s on 8 threads), on release 1.5's first
round::

   eco extracted: WNS -0.180 ns, TNS -0.67 ns, hold WNS 0.034 ns at fast, 0.140 ns at slow, 0 slew or capacitance violators
   eco: 185 cells added, 31 resized
   eco route: 0 violations, 0 antenna nets after 1 repair rounds
   final: WNS 0.010 ns, TNS 0.00 ns, hold WNS 0.091 ns at fast, 0.254 ns at slow, insertion 2.625 ns, skew 0.547 ns (extracted), 0 antenna nets

Its setup repair took the ``rx_valid`` paths from -0.180 ns to the round's
0.1 ns margin with one more resize than release 1.5's round (31 against
30): ``u_port2/_18536_``, the first stage after the input buffer, went from
``buf_1`` to ``buf_2``. The flow's final worst path is ``sw_in_data[9]``
to ``u_tx.out_data[9]`` at +0.010 ns (release 1.5: +0.032 ns, the same
path), which the repair had met at +0.104 ns before the round's route.

Flat timing, the new partition with release 1.5's top
-----------------------------------------------------

By hand, as above, while that run built the top, with the new partition's
netlist and the flow's extracted parasitics (``final.v``, ``final_slow.spef``) and release 1.5's
top from its sign-off:

.. list-table:: func, slow corner
   :header-rows: 1

   * - input
     - release 1.5
     - new partition
   * - ``rx0_valid``
     - +0.085 ns
     - +0.357 ns
   * - ``rx1_valid``
     - +0.011 ns
     - +0.283 ns
   * - ``rx2_valid``
     - +0.002 ns
     - +0.274 ns
   * - ``rx3_valid``
     - +0.027 ns
     - +0.299 ns

The flat worst is then
the top's allocator at +0.094 ns (``u_alloc.class_charged`` into the
arbiters), as in release 1.5. The ``rx2_valid`` path keeps its input
buffer's 0.61 ns; the ``buf_2`` takes 0.63 ns where the ``buf_1`` took
0.84 ns, and the next stage takes 0.54 ns for 0.61 ns on the sharper slew.

Release 1.6
-----------

``make signoff`` at 5119906 (``signoff_release_1_6.rst``) took this
partition and built the top again from its tree on. By hand, as above, on
its sign-off netlists and extraction (221 endpoints within 0.4 ns): the
link inputs' worst is ``rx1_valid`` at +0.245 ns (16 ``rx*_valid``
endpoints within 0.4 ns, none of another link input), and the flat worst
is the top's allocator at +0.080 ns (``u_alloc.single_q[2]`` into an
arbiter), which ``make flat-timing`` and the top's sign-off both read.
