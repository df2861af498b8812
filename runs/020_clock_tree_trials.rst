Clock tree trials for release 2.2
=================================

Each trial below starts from release 2.1's placement (run 019) and changes
only the clock tree step, then routes and finishes without the closing
rounds. Every trial was judged at the tree first and taken through detailed
routing only where the tree's figures called for it, and each changes what
the last one's reports pointed at. The figures are on OpenROAD's extraction
of the routed DEF, as sign-off's; the trials were first read on the flow's
own extraction, which put the fast-corner skew 0.04 to 0.06 ns lower and
led to e17 and e22, and all were read again on OpenROAD's. Power is
sign-off's power check on the trial's layout (workload and typical corner),
with the clk_core network split by ``make clock-tree-power``. The targets
are 0.20 / 0.12 ns of skew, at most 2.2 ns of mean latency, the advance of
every macro within 0.8 to 1.0 ns, fewer than 1,820 hold buffers, the network
at most 6.527 mW (15% below release 2.1's 7.679 mW) and the workload at most
59.05 mW.

.. list-table:: Trials (slow corner unless marked)
   :header-rows: 1
   :widths: 7 41 9 10 11 8 14

   * - trial
     - change, and the report line that called for it
     - mean latency
     - skew, slow / fast
     - SRAM advance
     - hold buffers
     - power: workload / network (mW)
   * - e0
     - release 2.1 as built (the baseline of run 019)
     - 2.659
     - 0.518 / 0.261
     - 0.776 to 0.839
     - 1,820
     - 60.253 / 7.679
   * - e1
     - the builder builds each gate's branch in the main call (gate nets in
       -clk_nets), against the gate stage of 0.41 to 0.91 ns; the branches
       are then built on their own and not balanced: gated registers
       0.5 ns after the ungated ones
     - 2.045
     - 0.759 / 0.352
     - 0.695 to 1.138
     - 1,619
     - 
   * - e2
     - branches built first in a call of their own, then the main tree,
       which balances against them
     - 2.244
     - 0.230 / 0.180
     - 0.838 to 0.898
     - 1,021
     - 
   * - e3
     - e2 with buffers only: with inverters the builder gave 3,755 gated
       flops an inv_4 each
     - 1.952
     - 0.219 / 0.156
     - 0.828 to 0.964
     - 846
     - 61.079 / 8.669
   * - e4
     - e3 with a leaf slew aim of 0.18 ns, against 4.0 registers a leaf
       under the default aim (LPN-0154): 379 leaves of 7.7 registers
     - 1.845
     - 0.354 / 0.246
     - 0.742 to 1.006
     - 965
     - 58.890 / 6.556
   * - e5
     - e4 with leaf clusters within 100 um, against leaf nets up to 632 um;
       gate branches keep buf_2 to buf_8
     - 2.283
     - 0.235 / 0.179
     - 0.822 to 0.943
     - 1,181
     - 
   * - e7
     - e5 with the branches held (dont_touch) once built: the main call had
       resized 885 of the 1,006 branch cells to buf_16 (2.3 mW of branch)
     - 2.037
     - 0.213 / 0.121
     - 0.792 to 0.905
     - 792
     - 57.882 / 5.777
   * - e8
     - e7 with the branches' leaves within 100 um too
     - 2.079
     - 0.290 / 0.198
     - 0.852 to 0.951
     - 927
     - 
   * - e10
     - e7 with the builder's non-default rule on every level above the
       leaves (-apply_ndr full), against long upper nets on weak cells
     - 2.047
     - 0.243 / 0.145
     - 0.811 to 0.932
     - 887
     - 
   * - e11
     - e10 with buf_8 and buf_16 above the leaves and buf_2 or buf_4 at
       them, against 58 buf_2 driving upper nets up to 1,175 um
     - 2.105
     - 0.208 / 0.163
     - 0.706 to 0.904
     - 1,128
     - 58.534 / 6.425
   * - e13
     - e11 with the SRAM tree in a call of its own on buf_8 and buf_16 and
       held, against 93 ps of skew across the SRAM pins
     - 2.027
     - 0.192 / 0.132
     - 0.746 to 0.847
     - 967
     - 
   * - e14
     - e13 with the advance step's buffer in front of a root, sized to land
       nearest 0.95 ns, against the advance step's 0.2 to 0.26 ns jumps
       (0.774, 1.037, 0.856 ns); the release 2.2 structure
     - 1.938
     - 0.171 / 0.129
     - 0.873 to 0.914
     - 818
     - 58.548 / 6.373
   * - e15
     - e14 with the branches' leaves on buf_2 or buf_4 within 100 um, for the
       branch's 1.25 mW: 1,470 branch cells
     - 1.892
     - 0.308 / 0.220
     - 0.792 to 0.937
     - 1,211
     - 58.537 / 6.184
   * - e16
     - e14 with buf_8 alone above the leaves, for the 30 buf_16 (1.15 mW)
     - 1.949
     - 0.295 / 0.159
     - 0.885 to 0.957
     - 1,183
     - 
   * - e17
     - e14 with the branches' leaves on buf_4 and buf_8 above them
     - 1.956
     - 0.267 / 0.188
     - 0.862 to 0.969
     - 1,161
     - 58.395 / 6.113
   * - e18, e19
     - e17 and e14 with buf_4 also allowed above the leaves
     - 1.978, 1.948
     - 0.437 / 0.289, 0.360 / 0.224
     - 0.839 to 1.057, 0.830 to 0.987
     - 1,244, 869
     - 
   * - e22
     - e17 with a buffer in front of each gate whose registers came out
       0.04 ns early at placement: 0.134 ns at placement, but the routed
       skew stayed
     - 1.973
     - 0.243 / 0.163
     - 0.848 to 0.992
     - 941
     - 58.607 / 6.338
   * - e23, e24
     - e17 with the branches' leaves within 150 um, and with buf_4 or buf_8
       at them
     - 1.933, 1.966
     - 0.266 / 0.189, 0.227 / 0.155
     - 0.811 to 0.911, 0.886 to 0.938
     - 885, 706
     - 
   * - release 2.2
     - e14 with revision A's closing rounds giving a buf_1 to each gate whose
       registers arrive before the earliest ungated register on the final
       extraction (4 gates)
     - 1.940
     - 0.163 / 0.117
     - 0.871 to 0.914
     - 820
     - run 021

e14 is the only trial that meets every target but the fast-corner skew
(0.129 ns). Its earliest registers at the fast corner lie behind small
gates whose branches came out earlier on the final extraction than the
builder's estimate made them, and its latest are ungated::

  0.755 u_core.u_acc_d.sweep_address[2]: ... > u_core.u_acc_d.u_gate_sweep.u_cell(sg13g2_slgcp_1 gate 0.596)
  0.884 u_core.u_tracker.u_mixer.quadrature_low[9]: ... > clkbuf_leaf_268_...(sg13g2_buf_2 leaf 0.809)

Five gates' registers (sweep of bank d, operands of engine 0, the word
registers of both lanes and lane 1 of the baseline) arrived before the
earliest ungated register. A balancing step at placement (e22) could not
see this, since the routed error is of the same size as the step. Revision
A's closing rounds therefore read the routed tree on the final extraction
and add a buf_1 in front of each such gate, which brought four gates in
(the fifth would have passed the latest ungated register) and met the
target. Leaves of buf_4 in the branches (e15, e17, e23, e24) save up to
0.26 mW of network power, but widen the skew by 0.05 to 0.14 ns, and were
not taken.

The builder's results move by up to 0.1 ns of skew for any change of its
inputs, so each row is one draw. The trials ran at 4 threads and the release
build at 8, and e14 and the release build before its closing rounds gave the
same tree to the picosecond.
