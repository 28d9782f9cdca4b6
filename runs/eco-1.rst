Timing ECO on the routed database
=================================

Commit 7d4f2b4, with ``flow/nlc_coder/eco.tcl``, ``extract.tcl`` and
``names.tcl`` new and uncommitted. The ECO reads ``5_route.odb`` of route-1,
reads parasitics extracted in a session of its own, repairs, and routes
again only the nets whose pins changed or moved. Every attempt ran in a
trial folder, so that the sign-off run on route-1's database (signoff-1) was
not disturbed.

Attempts
--------

1. Hold repair alone (margin 0.05 ns) and antenna repair. The SPEF did not
   annotate the seven SRAM clock nets, since each of their buffers had the
   net's own name (``sram_clock_N``), and the same clash stopped Yosys on
   the netlist in sign-off (``Cannot add cell `\sram_clock_0' because a
   signal with the same name was already created``). The flow now renames
   such cells before it writes a netlist or a SPEF (``names.tcl``). With the
   placed cells free to move, 275 nets were rerouted and the detailed route
   stopped at once:

   .. code-block:: text

      [ERROR DRT-1231] Pin commit.bank_e_address\[14\]_reg/SCD does not have access point

2. The same with every placed cell locked, so that only new cells move. Two
   hold buffers took hold to +0.05 ns against the nominal extraction, and 13
   diodes cleared the antenna nets at global route, but the router stopped
   with DRT-1231 again on two scan data pins,
   ``line_buffer.bank_b.write_data[31]_reg/SCD`` and
   ``commit.bank_e_address[14]_reg/SCD``. It was stopped, since the
   sign-off run had meanwhile shown what else the ECO must take up.

3. Sign-off (signoff-1) failed setup by 0.031 ns at one SRAM data pin, hold
   by up to 0.057 ns (19 endpoints at the fast corner), slew at 20 pins,
   capacitance at 20 (the line banks' ``A_DOUT``, up to 90 fF against 64),
   fanout at six tree roots that drive 16 sinks, and antennas on 7 nets. It
   reads the slow corner with 1.12 times the extracted capacitance and the
   fast one with 0.88 times, so the third attempt repairs with margins of
   0.1 ns, splits each clock net over the fanout limit into groups of eight
   behind new buffers, runs ``repair_design``, and pads new cells by a site
   on each side to keep the scan pins reachable:

   .. code-block:: text

      eco: 6 clock nets split
      [INFO RSZ-0035] Found 1 fanout violations.
      [INFO RSZ-0036] Found 14 capacitance violations.
      [INFO RSZ-0038] Inserted 2 buffers in 15 nets.
      [INFO RSZ-0032] Inserted 290 hold buffers.
      eco: 600 nets rerouted

   The router stopped on the same two pins as in the second attempt, with
   the new cells held a site apart, so the fault is not a new neighbour:

   .. code-block:: text

      [ERROR DRT-1231] Pin line_buffer.bank_b.write_data\[31\]_reg/SCD does not have access point
      [ERROR DRT-1231] Pin commit.bank_e_address\[14\]_reg/SCD does not have access point
      Error: eco.tcl, 139 DRT-1231

4. The router computes pin access against the wires that stay. The ECO now
   catches DRT-1231, takes the wires off the nets of the pins that it
   names, routes those nets again globally, and tries the detailed route
   once more, up to three times. The first try of this stopped on a name
   lookup (the log gives the database's escaped names, which the script had
   unescaped: ``invalid command name "NULL"``); that is fixed.

State
-----

None of the attempts has reached a routed database yet, so the ECO is not in
the build (``ECO := 0`` in the Makefile) and route-1's database is the one
signed off. The fifth attempt, with the retry, took the wires off the two
nets (``line_buffer.bank_b.write_data[34]`` and
``lane[1].coder.n_new_extended[6]``) and was stopped in its second detailed
route: the incremental global route of the retry, given no report file,
wrote its congestion report (horizontal congestion among the packer's skid
nets) into the checkout under a garbled name. The retry now names the
report. What the third attempt's repair gave,
judged against the nominal extraction before routing:

================================ ================== ==================================
figure                           route-1            ECO, before its reroute
================================ ================== ==================================
clock nets over fanout 8         6                  0 (each split into two groups)
hold WNS, slow / fast            -0.106 / -0.035 ns +0.100 ns (290 hold buffers)
setup WNS, slow                  +0.378 ns          +0.378 ns (nothing under 0.1 ns)
antenna nets at global route     7 after routing    7, then 0 after 12 diodes
================================ ================== ==================================

Sign-off's one setup miss (-0.031 ns at lane 0 bank O ``A_DIN[17]``) reads
above 0.1 ns with the nominal extraction, so a setup margin of 0.1 ns does
not reach it. That path starts at ``bias_divide.divisor[1]_reg`` and ends at
an SRAM clocked 0.36 ns ahead of the register, so the next step is a smaller
lead for the lane banks (``sram_lead``) or a setup margin of 0.2 ns.
