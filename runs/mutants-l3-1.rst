Three-lane case set, coverage and mutants of nlc_coder_l3
=========================================================

nlc_coder_l3 is the frozen RTL at ``LANES`` = 3. Its bench had only the
two-lane vectors, and on the three-lane RTL six of the ten runs fail at the
first line where the rate controller picks lane 2. The workload, for
example, stops at its second line::

    BENCH FAIL: dl word 458 is d52c0001, expected d5120001: line 1 of the stream
    (header d5120001, coded line 1), word 0 of the line

The header carries lane 2 at NEAR 5 where the two-lane vectors expect lane 1
at NEAR 2. The other four runs (throttle, markers, ahb, surge) pass without
lane 2 ever being chosen or copied from. This was run with a scratch build of
the bench that read tests/cases/ in place of tests/cases/l3/.

The case generator and the model's tests now take the lane count, and the
testbench, built with the define ``NLC_CODER_L3``, instantiates
``nlc_coder_l3`` as ``dut`` and reads tests/cases/l3/. Without the define it
is the two-lane bench as before. The RTL and the two-lane vectors are
unchanged: ``tests/gen_cases.py`` rewrites tests/cases/\*.hex byte for byte.
The commands, from the repository root with 4 jobs::

    tests/gen_cases.py --lanes 3
    signoff run signoff/nlc_coder_l3.toml --only lock,design,bench --out build/signoff/l3_bench -j 4
    signoff run signoff/nlc_coder_l3.toml --only coverage,mutants --out build/signoff/l3_function -j 4
    signoff run signoff/nlc_coder.toml --only lock,design,bench,coverage,mutants --out build/signoff/l2_function -j 4

Three-lane cases
----------------

Every run keeps its lines and its purpose. Where a run's settings pick a
particular lane, they are set at three lanes so that lane 2 takes a share of
that work.

========= ============================================================ ========================
run       change at three lanes                                        lanes of the coded lines
========= ============================================================ ========================
workload  same lines, bounds (0, 2, 5) and restart 3; the search also  0122002200
          demands every lane as a copy source and all four regions,
          and gives budget 250 and threshold 300
wrap      nine two-line frames (six before) give every lane each       011111011220011220011220
          bound from 1 to 6 as the smallest or the largest
throttle  lossless lane 1                                              11111
resets    frame D and the lossless frame E on lane 2                   001000022222
markers   unchanged                                                    1111111
ahb       unchanged                                                    011
bubbles   unchanged                                                    0120
nears     new bounds keep all eight NEAR values over four frames       0110212022222001122
          (NEAR 0 and 3 on lane 2), the RUNindex frame on lane 2, and
          a third NEAR 0 frame for lane 2
mixed     unchanged                                                    111101202
surge     lossless lane 2                                              22222
========= ============================================================ ========================

In the workload, the contexts are copied from lanes 0, 1, 2, 0, 2 and 0, and
the non-restart lines read the previous line from regions 0, 1, 1, 1, 2 and
3. It has three frames and a restart inside the first one. The generator
stops unless all of this holds. The workload prints ``FIGURE line_cycles
2816`` and ``FIGURE stall_cycles 0``.

Survivors
---------

The draw at three lanes is not the two-lane draw, because the lanes are
separate instances. Three mutants survived. Each was applied by hand to a
scratch copy of the RTL, and all ten runs were repeated with a probe that
hashes the line buffer's broadcast (x, b, c, d), lane 2's codes and
reconstruction, and the commit's write data. In every run the hashes equal
those of the unchanged RTL, and the bench passes.

======= ================================================ ===================================
mutant  what it changes                                  outcome
======= ================================================ ===================================
8       ``rate.size_seen`` never reset                   not caught, no reachable effect
21      lane 2 bank E read flag loaded on every cycle    not caught, equivalent
        that is not a write
102     lane 0's line-buffer write request always set    not caught, equivalent
======= ================================================ ===================================

* 8: the size flags only hold the line-end swap at gap count 64 until every
  lane's size is in. Once a sample has entered a lane it moves through with
  a fixed latency, so the sizes arrive by gap count 13 at the latest. The
  probe saw that at all 98 line ends of the ten runs, and the hold never
  acted. A flag left set by a core reset therefore moves nothing. No test
  can reach it, because no input makes a size arrive late.
* 21: this is the three-lane form of mutant 94 in "Mutant survivors of
  signoff-2". The macro changes ``A_DOUT`` only on a read, so clocking the
  bank register after idle cycles loads the same word. The one difference
  is a core reset in the cycle after a read. It lasts until the lane's next
  read, and nothing uses the register before then.
* 102: the lane rewrites its last assembled pixel, at its own address, into
  the region that it owns, every fourth cycle in the phase of that region.
  Reads and writes never share a phase, because the previous region is
  never a lane's region. Every lane writes all 512 pixels of each line before its region
  can become the previous line, so the extra writes are overwritten before
  anything reads them.

Figures
-------

The two-lane column is ``nlc_coder`` after this change. Its coverage and
mutant figures and its survivors (11, 19, 28, 94 and 96) are those at the
end of "Mutant survivors of signoff-2", and no verdict changed. Every line
that its ten runs print is also the same as in the release run, apart from
the source line of ``$finish``.

================================ ================== ==================
figure                           nlc_coder          nlc_coder_l3
================================ ================== ==================
bench runs passed                10 of 10           10 of 10
line_cycles, stall_cycles        2,816, 0           2,816, 0
simulation of the ten runs       7.1 s              8.1 s
lines covered                    1,251 of 1,252     1,251 of 1,252
branches covered                 597 of 599         597 of 599
all draws caught                 90% (27 of 30)     93.3% (28 of 30)
control draws caught             90% (18 of 20)     95% (19 of 20)
wall time of the sign-off runs   260.6 s            20.8 s and 262.9 s
================================ ================== ==================

The two-lane figure is one run of lock, design, bench, coverage and
mutants, and the three-lane figures are the two runs above. One control
mutant of the three-lane draw (109, the reset term of a lane's code clock
gate) was proved equivalent and replaced. The points left uncovered are the
same at both lane counts: the saturation of the buffer level (out of reach,
as in "Mutant survivors of signoff-2") and the scan-mode arm of the reset
synchronizer. The coverage exclusions were kept as they are, because
their reasons (RUNindex never past 26, the input stage's unused state codes,
the commit's step counter) do not depend on the lane count.

The model's tests pass at both counts (``python3 model/test_model.py --lanes
2`` and ``--lanes 3``, 26 tests each). Gate-level simulation was not run,
because the derivative has no netlist yet. Mutants were drawn with the
default seed only. The rest of the sign-off was not run at three lanes.
