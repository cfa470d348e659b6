First synthesis of both levels
==============================

We synthesized both levels of commit 7682e76 with ``make synth`` (tool and version in ``tools/README.rst``), from
the SS libraries in LVT and RVT with LVT flops, registers kept by name, and ``fwe_slice`` as a black box at the top.
The slice was built at the RTL's default ``INGRESS_DEPTH`` of 8, then at 4, 12 and 16 as trial builds
(``SYNTH_PARAMETERS=INGRESS_DEPTH=N``) to choose the depth.

Cell counts
-----------

Counts are all cells of the netlist, macros and clock gates included. Buffers and ties are 11 in the slice and 13 at
the top, since synthesis leaves fan-out buffering to layout.

=========== ============= ======== ======== ========== ============= ============
level       depth         cells    flops    estimate   difference    area (um2)
=========== ============= ======== ======== ========== ============= ============
fwe_slice   4             20,549   5,598    24,000     -14.4%        9,487.7
fwe_slice   8 (RTL)       21,503   6,102    24,000     -10.4%        9,663.9
fwe_slice   12            22,376   6,604    24,000     -6.8%         9,852.6
fwe_slice   16            23,277   7,106    24,000     -3.0%         10,022.8
fwe_top     (own cells)   11,833   3,239    14,000     -15.5%        3,538.8
=========== ============= ======== ======== ========== ============= ============

The top's count holds its four SRAMs and the four ``fwe_slice`` boxes. Area includes the SRAMs.

Decision
--------

- Each ingress entry costs about 225 cells, so depth 16 comes nearest the slice estimate, 3% under it. We asked the
  slice's RTL owner to set the default of ``INGRESS_DEPTH`` in ``rtl/slice/fwe_slice.sv`` to 16. The netlists stay at
  the RTL's default until then.
- The top stays 15% under its estimate. Nothing is added to reach a size.

Timing by the synthesis estimate
--------------------------------

Synthesis times the netlist with its own estimate of wires, tree and port buffers. It leaves high-fan-out nets
unbuffered, so its plain timing report is far off (a 49-pin write mask net at -4.9 ns), and we read the estimate.

- fwe_slice, depth 8: met with 17 ps to spare. The latest path runs from ``u_walk_queue.head_pointer_q[1]`` to
  ``u_waiter_bank1.u_macro/addr_in[6]`` (19 levels, arrives at 993 ps, needed at 1010 ps). At depth 16, 3 ps to
  spare, into ``u_walker.pred_record_q[2]``.
- fwe_top: met with 0 ps to spare, on the barrier bank forward from ``u_barrier_bank0`` read data to
  ``u_barrier_bank1`` write data, the 32-bit register counters and ``u_input.wr_older_q``.

These paths went to the RTL owners, because scan flops and the placed tree will take more than what is left.

Failures and fixes
------------------

- The first top build missed ``csr_clk`` by 651 ps into ``u_csr_port_reset_sync.stage1_q``. The register port's
  budget pattern ``csr_*`` had also given ``csr_rst_n`` a 2 ns input delay on ``csr_clk``. The budget now names the
  register port's data ports only, and the reset keeps its max-delay bound (commit 56655a9).
- The top's early sign-off run fails ``constrained`` on 28 registers that only slice pins feed:
  ``u_csr.st_flags_q[k][6:2]`` take status bits that the slice ties low, and the others lack arcs in the slice's
  first Liberty view. They stand in ``signoff/pending``.

Checks run
----------

======================================= =============================================
check                                   result
======================================= =============================================
``make equiv-synth-fwe_slice``          equivalent (36 s)
``make equiv-synth-fwe_top``            equivalent
``make equiv-synth-fwe_slice-bad``      difference found, as it must be
``signoff --only lock,design``          pass at both levels
``signoff --early`` on the netlists     slice pass, top open (the 28 registers above)
======================================= =============================================

The bench check was not run here, because the testbench had not landed.
