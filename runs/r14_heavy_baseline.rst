r14: release 1.0 measured on the heavy window
=============================================

r14 runs the command's ``power`` and ``ir`` checks on the final database of
release 1.0, from a clean ``make signoff`` of commit 5a0a825, which differs
from 738b169 only in documents and gave r13's figures again, with the ``workload`` case of commit c6dfe39 and the power window of
its heavy stretch (23,988 to 44,080 ns, rgc verification, Workload). The
stack's ``ir`` check then ran on the r13 stack with those legs, once for
each bump pitch. Each run had its own ``--out``. Nothing else of the design
changed, so every other figure of r13 stands.

Power
-----

Against the whole run of r13, the leg's power rises by half, and the
combinational group grows seven-fold, since samples now flow in every second
cycle and the block-LMS engine replays beside them.

.. list-table::
   :header-rows: 1

   * - group (mW at TT)
     - r13, whole ``workload`` run
     - r14, heavy window
   * - clock
     - 13.4
     - 15.54
   * - sequential
     - 9.0
     - 17.96
   * - combinational
     - 3.8
     - 27.39
   * - macro (14.5 assumed for the arrays included)
     - 38.6
     - 38.74
   * - leakage
     - not read
     - 1.14
   * - total
     - 64.65
     - 99.63

Of the 99.63 mW, 61.59 mW is internal and 22.39 mW switching. The macro
group is flat between the windows because every macro's clock pin charges in
every cycle in both.

By unit, from ``power/instances.tsv`` (cells grouped by their hierarchy
prefix, without the 14.5 mW assumed for the arrays):

.. list-table::
   :header-rows: 1

   * - unit
     - mW
   * - ``u_capture`` (four macros)
     - 14.06
   * - clock tree
     - 13.09
   * - ``u_model``
     - 13.07
   * - ``u_block_lms``
     - 12.61
   * - ``u_fast_loop``
     - 7.49
   * - ``u_farrow``
     - 5.12
   * - ``u_delay_obs`` (one macro)
     - 4.56
   * - ``u_delay_res`` (one macro)
     - 4.39
   * - ``u_coef_store`` (one macro)
     - 3.49
   * - ``u_basis``
     - 3.47
   * - ``u_correlator``
     - 1.16
   * - hold buffers
     - 1.10
   * - top level
     - 0.91
   * - ``u_stream_in``
     - 0.32

The capture banks and the coefficient store draw 17.5 mW while idle or
nearly so, almost all of it the SRAM view's clock-pin energy. The delay
lines draw 9 mW with a write in one cycle of four and a read in one or two.

IR drop
-------

::

    rgc       VDD 0.620% (4.34 mV, worst at clock_level_29)
    rgc       VSS 0.948% (6.64 mV, worst at sram_clock_4, 72.3 42.66)  FAIL, limit 0.8%

The leg's VSS drop fails its 0.8% share. In the stack, with each leg's power
set to 99.63 mW:

.. list-table::
   :header-rows: 1

   * - level and bumps
     - VDD
     - VSS
   * - ``rgc``, r13 (whole run)
     - 0.54%
     - 0.74%
   * - ``rgc``, r14
     - 0.620%
     - 0.948%
   * - ``rgc_quad``, r13, bumps 50 um apart
     - 1.18%
     - 0.86%
   * - ``rgc_quad``, r14 legs, bumps 50 um apart
     - 1.825% (12.8 mV at ``u_leg2``)
     - 1.327%
   * - ``rgc_quad``, r14 legs, bumps 40 um apart
     - 1.459%
     - 
   * - ``rgc_quad``, r14 legs, bumps 35 um apart
     - 1.399%
     - 

The stack fails its 1.2% share on both rails at 50 um. Moving the bumps to
40 um takes 0.37 points off VDD, and the further step to 35 um only 0.06,
because the drop then lies in the M9 straps between the feed points and the
legs' pins rather than at the bumps. The VSS drop at 40 and 35 um was not
read.

Diagnosis and what followed
---------------------------

1.0's IR sign-off does not cover service activity. Both failures scale with
the leg's current, and the breakdown shows where it goes: 24 mW of SRAM
clock-pin energy, 13 mW of clock tree, and datapath banks that load in every
cycle while their values change once a sample. The power plan's measures
(rgc plan, Power recovery) were then built and measured in r14t, and the
power goal of 73.7 mW is derived from these figures (rgc plan, Service
activity).

The stack's leg power in the ``ir`` check is taken from the leg's run only
when that run is accepted. A run of the stack against the partial leg run
counted 0.17 mW a leg, so the stack figures above were taken with the leg's
power set to 99.63 mW in a run-time copy of the stack's configuration.

Power and IR drop rest on the SRAMs' typical view and are estimates.
