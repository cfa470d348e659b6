1 GHz grade: trials to a first closed layout
============================================

The grade runs the released RTL at a 1.0 ns core clock in the 850 MHz outlines. We started from release 1.1's
flow with the grade's SDC and changed one thing a trial, reading the worst paths, the cell area and the hold cells of
each. Figures of the layout flow are its own estimate after each stage (router extraction once routed), so they are
close to sign-off's but not the same. All trials ran from the same floorplan scripts at seven threads, in scratch build
folders that are not kept.

Trials
------

===== ======================================================== ============ ======= ========= ========= ==========
trial change                                                   setup (ns)   util.   cell area hold      SLVT
                                                               routed       (%)     (um2)     cells     (%)
===== ======================================================== ============ ======= ========= ========= ==========
R1.1  release 1.1 at 850 MHz, for reference                    +0.091       54.3    4,871.3   4,973     0
t0    release 1.1's netlist and flow, SDC at 1.0 ns            +0.041       54.7    4,954.5   4,854     0
t1    SLVT free to repair                                      +0.069       54.7    4,954.4   5,067     7.83
t3    t1 on a netlist synthesized at 1.0 ns                    +0.083       54.5    4,922.2   4,358     5.82
t4    t1, repair swaps flavours first, then recovers area      +0.068       54.4    4,890.0   4,762     6.17
t5    t4 on the netlist synthesized at 1.0 ns                  +0.070       54.4    4,896.8   4,597     4.33
t6    t5 with the port budgets of each port (below)            +0.030       52.9    4,908.4   n/a       n/a
t7    t6 with the die fixed and no hold padding                +0.045       53.9    4,780.7   3,182     4.76
===== ======================================================== ============ ======= ========= ========= ==========

Utilization is cell, tap and RAM area over the core, as the slice's own check reads it; the check fails above 54.5%.

What each trial showed
----------------------

- t0: timing was within reach at once. At the clock stage the slice missed by 19 ps, on paths from a waiter bank's
  read port to the walker and the walk queue, with the bank's clock pin 65 ps later than the flops that capture from
  it. The routed slice met the flow's target, but at 54.7% it broke the utilization limit. Area, not timing, binds
  the grade.
- t1: SLVT on repair's own choice took setup 28 ps further for no area. Repair still sized cells up.
- t3 and t4: a netlist synthesized at 1.0 ns saved some repair (32 um2), as did a first repair round that only swaps
  flavours (footprints unchanged) with area recovery after setup repair (64 um2). Both left the slice at 54.4 to
  54.5%.
- The hold cells were the largest pool. 4,304 of t4's 4,762 sit on scan links (a flop's output to the next flop's scan
  input), and the routed stage's repair of t5 inserted 1,181 hold buffers where 6 ends missed the margin, because the
  router's hold repair also pads ends that meet it.
- t6: the per-port budgets tightened the op data inputs (their paths now lead the report at +30 ps). The netlist
  synthesized against them was 17 um2 larger, which stepped the derived die from 149.04 to 151.2 um, as the design
  review warned. The die is now fixed at 149.04 um in the grade's settings.
- t7: with hold repair buffering only the ends under the margin, the slice holds 3,182 hold cells instead of 4,973,
  and its cell area is 91 um2 under release 1.1's. Partial sign-off runs (slack, sdc, constrained, exceptions,
  electrical) passed at both levels, and the project's flat checks passed on them.

Sign-off of t7 (partial runs)
-----------------------------

=========================================== ============================================
check                                        result
=========================================== ============================================
slice, setup / hold                          +0.041 ns (SS) / +0.0087 ns (FF)
top, setup / hold                            +0.046 ns / +0.015 ns
flat timing, setup / hold                    +0.0355 ns (func, SS) / +0.0055 ns (FF)
far-slice boundary paths, flat               +0.129 ns (u_slice3) and +0.141 ns (u_slice2)
clock offset, slice flops to strip registers 5.1 ps (SS), 22.5 ps (FF), against 30 ps
slice power on the workload                  74.2 mW (68.6 mW at 850 MHz)
SLVT share                                   slice 4.76%, top 6.92%
revision B                                   slice 14 cells added and 1 spare rewired, top 5 cells added
=========================================== ============================================

Port budgets of the slice
-------------------------

``scripts/channel_budgets.tcl`` measured every slice port's channel path in flat timing at SS on release 1.1's
sign-off runs (four copies, 648 pins). The longest among the four copies, plus the 30 ps of clock offset that the
clock report allows, rounded up to 10 ps, is the grade's budget of that port.

============== ============ =========== ================== ============ =========== ==========
input          channel (ps) budget (ps) output             channel (ps) budget (ps)
============== ============ =========== ================== ============ =========== ==========
op_valid       401          440         op_credit          660          690
op_kind        296          330         wk_valid           327          360
op_set         496          530         wk_waiter          400          430
op_tag         570          600         wk_reason          348          380
op_offset      518          550         wk_seq             355          390
op_data        645          680         st_flags           572          610
op_cond        227          260
op_waiter      249          280
wk_credit      430          460
st_clear       583          620
rst_n          157          190
============== ============ =========== ================== ============ =========== ==========

``op_mask`` is unread in revision A and takes ``op_data``'s budget. The measured channels are much longer than the
300 and 250 ps that the 850 MHz budgets assumed, because the 850 MHz top's repair left the far slices' buses with
long buffer chains where it had slack. The plan's 330 and 280 ps therefore did not hold them.

Budgets against the grade's own channels
----------------------------------------

``make GRADE=1ghz channel-budgets`` measured the channels again on the grade's record runs (``grade_1ghz_signoff.rst``).
Twelve of the seventeen ports keep at least the 30 ps of offset inside their budget. Five do not:

============== ============== =========== ==========
port           channel (ps)   budget (ps) room (ps)
============== ============== =========== ==========
op_kind        467            330         -137
wk_credit      440            460         20
op_waiter      259            280         21
wk_seq         369            390         21
wk_valid       333            360         27
============== ============== =========== ==========

Every boundary path keeps at least +0.129 ns in flat timing at SS, and the two that we read keep +0.428 ns
(``u_slice3/op_kind[1]``) and +0.326 ns (``u_slice2/wk_credit``): the top's repair leaves paths with slack long, with
thin buffers on the far slices' buses. Flat timing therefore holds them, but the slice's own sign-off does not
cover the whole offset on these five ports. Four attempts to close that were tried and not kept:

- t8: the five budgets raised to the grade's channel plus 30 ps (500, 470, 290, 400 and 370 ps) and the top's layout
  flow holding every input channel to its budget less 30 ps (a ``set_max_delay -ignore_clock_latency`` to the slice
  pins in the flow's branch of the top's SDC). The slice came to 54.5% (4,905.9 um2 of cells, 4,501 hold cells) and
  the top missed the held reset channels by 35 ps.
- t9: the five budgets raised alone, at the record runs' thread count. The slice came out as in t8, 54.5% at the
  utilization limit, and the top at +0.051 ns by the flow's figures.

- t10: the slice as signed off, and the top's layout flow holding every input channel to the present budgets less
  30 ps. Every input then kept at least 88 ps of room (``op_kind`` 185 ps of channel against 330), and the top read
  +0.050 / +0.018 ns in a partial sign-off run, but ``electrical`` failed on ``wr_addr[41]``, whose port buffer the
  top's repair had removed, and the outputs ``wk_seq`` and ``wk_valid`` still kept only 12 and 28 ps, which only the
  slice's own budgets can give them.

- t11: t10 with the top's port buffers set dont_touch after ``buffer_ports`` and the two output budgets raised
  (``wk_seq`` 410 ps, ``wk_valid`` 370 ps). The slice came to 54.3% (4,873.7 um2) and +0.031 ns in a partial run,
  the top to +0.013 ns by the flow's figures, but ``electrical`` failed again: the top's repair hung gates straight
  on the nets of ``wr_addr[11]`` and ``wr_addr[41]``, ahead of their kept buffers.

The budgets of the record runs stand, and the five ports are listed as open in the README. The next step is the
top's repair at its ports: the channel holds of t10 and t11 move repair onto the registration inputs, which the
record runs' top did not touch.

Not done
--------

- The trials ran at one placement seed each, so differences under about 10 ps in setup are within the noise.
- t2 was a synthesis run alone, and t3's netlist and t4's settings were not crossed at every combination.
- t6's hold and SLVT counts were not taken before t7 reused its build folder.
