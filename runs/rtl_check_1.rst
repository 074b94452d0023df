rtl-check-1: signoff's rtl check on the synthesized netlists of commits c1106de and dd044e6
===========================================================================================

Run release-5 failed signoff's rtl check on A0's and B0's final netlists of the frozen RTL (commit c1106de),
with ``u_regs.drain_start`` the one register reported as differing. This run asks whether the netlist differs
from the RTL or the check fails to judge it. Everything here ran on the synthesized netlist (``1_2_yosys.v``,
before the scan swap), since run release-5 found the same counts there as on the final netlists.

What was run
------------

- ``make synth`` of commit c1106de (this checkout) and of commit dd044e6 (a worktree), with the project's
  synthesis settings (``SYNTH_ARGS = -noabc -nofsm``, the same at both commits).
- ``signoff run --only rtl -j 2`` (signoff 1.6d) with a copy of signoff/knitting_smmu.toml whose ``files.synth``
  and ``files.odb`` name the synthesized netlist and database: twice on commit c1106de, once on commit dd044e6,
  each from its own checkout's root.
- ``make rtl-cosim NETLIST=`` the synthesized netlist of commit c1106de (400,000 cycles).
- Yosys 0.69 on the RTL of commit c1106de with the SRAM and clock-gate models of views/: ``read_slang``,
  ``hierarchy``, ``proc``, ``flatten``, ``opt``, ``fsm -nomap``, to see what a state-machine pass does to the
  registers that the check leaves without a partner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - rtl
     - ``u_regs.state[0]`` to ``[2]``
     - ``u_regs.drain_start``
   * - c1106de, first run
     - FAIL in 626 s: 1,937 of 10,905 registers, 14 macro inputs
     - listed as "only in the RTL" and "only in the final netlist"
     - "differs"
   * - c1106de, second run
     - FAIL in 624 s, the same counts and the same point list
     - the same
     - "differs"
   * - dd044e6
     - PASS in 1,092 s, 7 of 7 items; 1,896 of 33,776 compare points rest on 20,000 random cycles
     - partnered; their next states rest on the random cycles
     - partnered; rests on the random cycles

``rtl/smmu_regs.sv``, which holds both registers, is the same at both commits; the RTL change between them
lies in ``rtl/smmu_lookup.sv`` alone. In both netlists ``u_regs.state`` is three flip-flops named
``u_regs.state[0]$_SDFF_PN0_`` to ``[2]``, in the RTL's binary encoding, since the project's synthesis runs no
state-machine pass (``-nofsm``).

The check writes the scripts with which it reads the RTL into its folder. It reads the RTL twice, each time with
``read_slang``: once lightly optimised, and once through ``synth -run coarse:fine``, whose coarse part runs
Yosys's ``fsm`` pass. That pass, run here on the flattened RTL, takes ``u_regs.state`` as a state machine
(eight states, reset state 3'b000, the reset synchronizer's ``stage2`` among its inputs) and recodes it one-hot
in eight bits; it recodes ``u_apb.state`` and ``u_walk_cache.op_phase_q`` one-hot as well. So in its second
reading the check holds an eight-bit one-hot register where the netlist holds the three-bit binary one, under
the same name. On the netlist of commit dd044e6 it partnered them; on that of commit c1106de it did not, and
``drain_start``, whose next state depends on ``u_regs.state`` (a SYNC write, which needs the state
``BRIDGE_EXECUTE``, clears it), is then reported as differing. The rest of the failing points are those that rested
on random cycles in the passing run (the 14 macro inputs among them), listed as unmatched.

The co-simulation of the RTL and the synthesized netlist of commit c1106de (scripts/rtl_cosim, Verilator)
passed: ``drain_start`` and all 50 outputs equal in each of 400,000 cycles (20,400,000 comparisons), with 1,190
SYNC writes, 783 drains started, 394 TLBI writes and 5,653 APB accesses. Build 169 s, run 33 s.

What follows
------------

Nothing measured here shows the netlist to differ from the RTL: the register that the check reports as
differing agrees cycle for cycle in co-simulation while it is driven, and the register that it depends on is
left without a partner by the check although both sides hold it under one name, in encodings that the check's
own reading made different. The same check passed a netlist of the same module, synthesized with the same
settings. The verdict is therefore taken as the check's: ``knitting_smmu:rtl`` and ``knitting_smmu_b0:rtl``
stand in signoff/pending as tool rows, with the co-simulation of each final netlist (``make rtl-cosim``,
``make rtl-cosim-b0``) as the stand-in. This is not a proof of equivalence: no proof of the netlist against the
RTL was made here outside signoff.

Not done here: the C0 and D0 tool rows of the same pattern were not run again, since their final netlists were
not rebuilt in this session.
