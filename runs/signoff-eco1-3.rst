nlc_coder_l3 revision 2 sign-off run 3, release 2.2
====================================================

``make DESIGN=nlc_coder_l3_eco1 signoff`` at commit 0b1fa31, on eco1-2,
whose stage inputs equal that commit's (make synthesized the patched copy
again, since the bench's vector files are inputs of its copy, got the same
netlist, and redid no later stage). ``signoff run
signoff/nlc_coder_l3_eco1.toml -j 8 --out build/signoff/nlc_coder_l3_eco1
--record`` ran with the project's own checks beside it, and beside
``nlc_coder``'s sign-off. It took about 4,800 s, most of it the kit's DRC
(main and extra rules), and ended with

.. code-block:: text

   SIGNOFF PASS nlc_coder_l3_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: every check passed

The own checks passed: insertion (latest 2.145 ns within 2.700 ns), the
placement check on the base's placed database, the spare check (1,065
spares unmoved, 84 used), the four-state reset simulation, the port table,
the sky130 workload run and the scan flush (8 chains, 7,343 scan flops).

An earlier run of the same command on the previous build of the change
(stopped once read) failed one electrical item, and the row
for release 2.1's fanout miss, under which nothing failed any more:

.. code-block:: text

   fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hresetn, ahb_hwdata[3]
   fail pending/fanout/*: nothing fails under the pending row nlc_coder_l3_eco1:electrical:fanout/*: remove the row

The plan now reaches ports only through their port buffers (runs/eco1-2.rst),
and the row left signoff/pending.

[frozen] against the base's final database: 9 of 9 unchanged, cells added,
removed, moved and resized 0, 273 nets rerouted; the goals passed 9 of 9.
Equivalence with the patched synthesis passed 6 of 6, crossings 7 of 7
(the payload flop ``spare_s08_r01_flop_a`` named in the held set).

Slack in ns, extracted, 5% OCV:

====== ============ ========== ========== ==========
mode   check        slow       typical    fast
====== ============ ========== ========== ==========
func   setup        +0.315358  +3.022907  +3.908225
func   hold         +0.259831  +0.133173  +0.071844
shift  setup        +4.130989  +6.553018  +7.887594
shift  hold         +0.308938  +0.171363  +0.079086
====== ============ ========== ========== ==========

Shift setup is 2.4 ns below the base's at slow, on paths through the
change's spare gates, far inside the 40 ns shift period. Power on the
workload 101.1 mW, IR drop 0.17% (2.03 mV), clock slew 64.1 ps, skew 0.463
ns, port skew 0.090 ns, 45,227 logic cells and 7,206 registers in the
patched synthesis, coverage 99.92% of lines and 99.67% of branches, mutants
93.3% and 95%, gate-level simulation 24 of 24, LVS 11 of 11, DRC 0 markers.

Not checked
-----------

Density rules were not run, and the SRAMs are black boxes to DRC and LVS.
