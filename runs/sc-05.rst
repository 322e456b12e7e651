sc-05: port buffers, and extraction as sign-off reads it
========================================================

Inputs: sc-04 with ``buffer_ports`` in placement repair and the vias' resistance set before each
extraction; signoff on a project copy of the configuration with the ``[[timing.port]]`` entries of
the report: ``--only logic,decks,antenna,electrical,sdc,constrained,exceptions``, then
``--only slack,clocks,electrical,routing,placement,grid`` and ``--only power,ir``.

Report lines
------------

::

  before:  FAIL electrical   12 of 13 items passed
           fail port_buffers: 134 ports meet logic with no buffer or pad between: cfg_enable, ...
  after:   [INFO RSZ-0027] Inserted 218 HB1xp67_ASAP7_75t_SL input buffers.
           [INFO RSZ-0028] Inserted 71 HB1xp67_ASAP7_75t_SL output buffers.
           PASS  electrical   13 of 13 items passed

  flow's final report, before:  worst hold slack -18.2 ps (SS and FF loaded)
  the same layout, FF alone, vias' resistance set, SPEF read back:  hold +5.4 ps
  signoff, FF:  hold +5.2 ps

Diagnosis
---------

1. Ports: repair buffers a port only where a long wire needs it; sign-off wants a cell at every
   port that switches. Fix: ``buffer_ports -inputs -outputs`` before the repairs.
2. Extraction: the technology LEF gives the vias no resistance, and sign-off sets V1 to V5 (17.2
   and 11.8 ohm, the platform's RC file) before it extracts. The flow's own extraction read
   input-port hold paths 13 to 23 ps short. Fix: the same via resistances in the flow, and the
   SPEF read back a corner; the views come from the same extraction.

Figures
-------

=======================================  ===================================
check (signoff)                          result
=======================================  ===================================
size, structure, equiv, rtl, crossings   passed (rtl: 512 of 10,897 points by random runs)
drc, lvs                                 3 of 3, 7 of 7
sdc, constrained, exceptions             20 of 20, 19 of 19, 3 of 3
electrical                               13 of 13
slack                                    30 of 30: setup +261.7 ps (SS), hold +5.2 ps (FF)
clocks                                   13 of 13: latency 147 ps, skew 15.9 ps (SS)
placement, routing, grid                 4 of 4, 6 of 6, 7 of 7
power, ir                                10.12 mW (TT); drop 0.17% (limit 1.8%)
=======================================  ===================================

Whole sign-off of the same layout (project copy of the configuration): 25 checks passed; failed:
``mutants`` (1 of 2 items: survivors in control logic, a bench matter) and ``record`` (no row in
runs/signoff.csv for the copy's name); not applicable: frozen, macros, antenna, rebuilt, levels,
goals, faults.
