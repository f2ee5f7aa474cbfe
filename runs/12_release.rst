Release 1.0
===========

Release 1.0 is commit 0919c04. Its sign-off took five runs, all from that
commit or its working tree, and each whole sign-off run gave SIGNOFF PASS.

.. table:: Sign-off runs of release 1.0

   ====  =================================================  ===============================  ==============
   Run   What ran                                           Where                            Verdict
   ====  =================================================  ===============================  ==============
   21    ``signoff/hsb_eco.toml --record``                  working tree before 0919c04      PASS
   22    ``make signoff``: both revisions from the RTL,     clean clone of 0919c04           PASS, PASS,
         both configurations, the own checks                                                 own checks pass
   23    ``signoff/hsb.toml --release``                     clone of 0919c04 beside the      PASS
                                                            locked files, layout of run 22
   24    ``signoff/hsb_eco.toml --release``                 as run 23                        PASS
   25    stricter antenna deck on the ECO revision's GDS    layout of run 22                 no marker
   ====  =================================================  ===============================  ==============

Run 21 ran the 120 MHz configuration whole for the first time after its
workload was set to 8.333 ns, and wrote its 16 main figures into
``runs/signoff.csv``. Runs 22 to 24 compared their figures with that file
(``record``) and were within 2%.

Run 22 took 77 minutes. It ran in a clone under ``/var/cache``, from which the locked limits are
not reachable, so its ``lock`` check had nothing to compare (N/A). Runs 23
and 24 ran from a second clone of the same commit, beside the locked files and
on the layouts that run 22 had built, and their ``lock`` checks passed. The
release runs leave out the extra bench with the cell checks, so they count
93.3% of the mutants (28 of 30) where run 22 counts 100%.

Some lines of the reports:

.. code-block:: text

   run 22, signoff/hsb.toml
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS hsb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   run 22, signoff/hsb_eco.toml
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS hsb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

   run 22, own checks
   check-floorplan: PASS
   eco-check: PASS
   scan-shift-hsb: PASS
   reset-x-hsb: PASS
   clock-skew-hsb: PASS
   scan-shift-hsb_eco: PASS
   reset-x-hsb_eco: PASS
   clock-skew-hsb_eco: PASS
   combine-latency: PASS

   run 23, signoff/hsb.toml --release
   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS hsb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   run 24, signoff/hsb_eco.toml --release
   PASS  lock         1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS hsb_eco: 31 passed; not applicable: rebuilt, levels, faults

.. table:: Main figures of run 22

   ==================================  ==============  ==============
   Figure                              Base            ECO
   ==================================  ==============  ==============
   Period (ns)                         8.695           8.333
   Setup slack, worst (ns)             +0.181          +0.233
   Hold slack, worst (ns)              +0.137          +0.137
   Power, workload (mW)                109.6           115.2
   IR drop                             0.11%           0.12%
   Clock skew (ns)                     0.222           0.225
   Port register skew (ns)             0.121           0.123
   Placed cells                        82,875          82,910
   ECO instances changed                               109 of 2,486
   Coverage, lines and branches        99.7%, 99.3%    99.7%, 99.3%
   Mutants, all and control            100%, 90%       100%, 90%
   DRC, LVS, antennas                  clean           clean
   ==================================  ==============  ==============

The clock tree's cells and sinks are those of the base, but the router moved
some clock wires while it rerouted the ECO's nets, which adds 3 ps of skew.
The sign-off command counted 228 nets rerouted where the rounds touched 135,
because the router also moved neighbouring wires.
