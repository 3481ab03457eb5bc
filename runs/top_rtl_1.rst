srq_top RTL comparison 1: registers that load a constant
=========================================================

Sign-off's ``rtl`` check, run alone (``signoff run`` with ``--only rtl`` on
scratch copies of ``signoff/srq_top.toml``), on three builds of the top's
synthesis, each on CPUs 12 to 14 beside the final run.

The top's routed database of the ``make signoff`` run of commit a51e74f,
before its ECO, gave::

  OPEN  rtl          5 of 6 items passed, 143 s
          fail registers: 171 of 7949 registers' next states differ from the RTL: update_seq.mstep.det19[30], ...
          note: 31 registers of the RTL have no partner: update_seq.mstep.inverse_pair[0][45], update_seq.mstep.recip_b21[15], ...

The 31 are registers that synthesis removed, among them the carry-save low
bits of the M-step's product pairs (``mean_pair[0][4:0]``,
``mixed_pair[0][4:0]`` and others) and bits whose operands' ranges fix them
(``inverse_pair[0][45:41]``, ``stats_update.square_pair[p][50]``). The stock
opt passes tie such a register to the value that it loads, taking its X
before the first load as a don't-care. The RTL keeps the register, and the
registers that read it differ from the netlist's until that load.

Three attempts:

=====================================================  ==============  ===============  ============
Build                                                   Cells (synth)   RTL unpaired     Differing
=====================================================  ==============  ===============  ============
synthesis of a51e74f                                    50,281          31               171
same, the 31 listed under ``[[retimed]]``               50,281          31               171
synth's passes with ``-keepdc`` on every opt pass       52,080          0                0 (pass)
``-keepdc`` on the opt passes only                      53,201          0                0 (pass)
=====================================================  ==============  ===============  ============

Listing the removed registers as moved changed nothing: the random runs
that then judge their readers start the RTL's copies at random values, and
those differ from the tied constant until a load. With ``-keepdc`` the
registers stay, every register pairs and every next state is proved. The
first of the two ``-keepdc`` builds is smaller and is now the top's
synthesis (``flow/srq_top/synth.tcl``). It costs 1,799 cells (3.6%) against
the size limit of 54,000 logic cells.

The last two builds are synthesis only (``1_synth.odb``, without scan). The
comparison of a routed database from this synthesis, the timing and the
size check on it have not been run.
