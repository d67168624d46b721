Balance of the two levels' trees
================================

Release 1.3 passed the top's sign-off, but ``make flat-timing``, which times
both levels in one session, missed setup by 0.051 ns at the slow corner and
hold by 0.034 ns at the fast corner. Both misses had one cause each in how the
top's tree and the partition's views met, and neither was in the logic.

Setup: the clock pin's transition
---------------------------------

The worst flat path leaves ``u_port0/sw_req_len[7]`` for the allocator. The
flat run put that output at 5.129 ns and the top's sign-off, through the
partition's slow view, at 5.042 ns. The partition's timing model has no
clock-pin transition in its arcs, and its views were written with an ideal
transition at ``clk``. The top delivered 0.224 ns at ``u_port0/clk`` and
``u_port3/clk``, at the end of about 500 um of corridor wire from an
``sg13g2_buf_8``, and 0.09 ns at the inner partitions. The partition alone on
its release database, with the top's load of 0.153 pF on the pin, gave:

.. list-table:: ``sw_req_len[7]`` register of release 1.3's partition, slow corner
   :header-rows: 1

   * - transition at ``clk``
     - clock at the register
     - output
   * - 0 (as the views were written)
     - 2.251 ns
     - 3.673 ns
   * - 0.09 ns
     - 2.305 ns
     - 3.726 ns
   * - 0.224 ns
     - 2.362 ns
     - 3.784 ns

So the view was 0.11 ns early for the outer partitions. Two changes
followed. The outer partitions' branch buffers are ``sg13g2_buf_16``, which
brought their pins to 0.161 ns on release 1.3's extraction (0.136 ns
on the new top's), and the routed views are now written with
``set_input_transition`` at ``clk``: 0.16 ns at slow, since the outer
partitions' requests start the top's tightest loop, and the middle of the two
figures at typ (0.085 ns) and fast (0.07 ns). The slow view's
``sw_req_len[7]`` arc moved from 3.581 ns to 3.664 ns at 0.216 pF.

Hold: the reference register
----------------------------

The top's constraints count port delays from the mean clock arrival at the
level's registers (``at_mean_arrival``). Alone, the top has only its own
registers. Flat, the partitions' 19,756 registers outweigh its 3,366, and the
mean moved. Clock arrivals in the flat design of release 1.3 (late arrival,
extracted):

.. list-table:: Mean clock arrival in ns, flat, release 1.3
   :header-rows: 1

   * - registers
     - slow
     - fast
   * - partitions (19,756)
     - 3.641
     - 1.605
   * - top, outside the allocator's root (2,742)
     - 3.179
     - 1.386
   * - ``ej_*`` output registers (68)
     - 3.097
     - 1.345
   * - allocator's root (556)
     - 4.519
     - 1.936

The top's registers were 0.46 ns ahead of the partitions' at the slow
corner. The tree's target was the partitions' pin arrival plus the middle of
the partition's earliest clock pin (an SRAM's, 1.435 ns) and its latest
register (2.337 ns), 1.886 ns, while the registers' mean latency from the pin
is 2.276 ns at the slow slew. The views session now writes that mean for
each corner (``rtr_port_clock_{corner}.txt`` beside the Liberty), and the top's
tree meets it. The allocator's root keeps its 1.0 ns offset over the new
target, so it moves 0.39 ns later too, and the switch requests gain that,
less the 0.08 ns that the slow view's transition adds.

Result
------

Scratch build at 5e030a2 on release 1.3's partition (its stages taken by
their hashes, the views written again), top from the tree on, eight
threads:

.. list-table:: Top of release 1.3 and of the balanced tree
   :header-rows: 1

   * - stage
     - release 1.3
     - balanced
   * - tree: target over the pins, balance, delay cells
     - 1.886 ns, +0.186 ns, 9
     - 2.276 ns, +0.303 ns, 11
   * - global route WNS, TNS
     - -0.554 ns, -111.28 ns
     - -0.571 ns, -77.49 ns
   * - first eco round, extracted, before repair
     - -0.463 ns, -28.70 ns
     - -0.462 ns, -7.22 ns
   * - second round, before repair
     - -0.252 ns, -5.16 ns
     - -0.066 ns, -0.26 ns
   * - third round, before repair
     - -0.056 ns, -0.09 ns
     - -0.039 ns, -0.04 ns
   * - final WNS, hold at fast
     - +0.052 ns, +0.042 ns
     - +0.050 ns, +0.031 ns
   * - insertion through the hierarchy (``make clock-tree``)
     - 4.543 ns
     - 4.867 ns

At global route the worst path is now inside the allocator
(``u_alloc.single_q[0]`` to ``u_alloc.g_claim_pick[2].u_arb.last[1]``), and
the partitions' requests come after it. Repair had less to do (TNS
-7.22 ns against -28.70 ns after routing), but it stops at zero, so the final
slack is about the same. The ungated root's delay chain ended 0.159 ns after
its target, since the chain adds delay cells of about 0.55 ns while the gap
exceeds half of one.

.. code-block:: text

   mode   corner parasitics clocks     setup WNS   setup TNS  hold WNS    hold TNS  result
   func   slow  extracted  propagated     0.050       0.000     0.074       0.000  met
   func   typ   extracted  propagated     1.624       0.000     0.067       0.000  met
   func   fast  extracted  propagated     2.250       0.000     0.006       0.000  met
   shift  slow  extracted  propagated     6.060       0.000     0.074       0.000  met
   ...
   flat_timing: PASS
   clk insertion through the hierarchy 4.867 ns at gnt_vc[9]$_DFF_PN0_/CLK, limit 5.1 ns: met
   clock_tree: PASS
   clock_slew: PASS

Those are ``make flat-timing``, ``clock-tree`` and ``clock-slew`` on the
scratch build's final netlists and flow extraction. The release run that
follows repeats them on the sign-off's extraction.

Left open
---------

One transition serves four partitions in each view: at slow the inner
partitions' pins see about 0.09 ns against the view's 0.16 ns, so the view
puts their outputs about 0.03 ns late, by the slope of the first table, and
their input captures as late. This was reasoned from that table, not
measured path by path. The
flat run, which reads each pin's own transition, is the check of record for
paths between the levels. The insertion margin fell from 0.56 ns to 0.23 ns.
