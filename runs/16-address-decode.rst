.. ------------------------------------------------------------------
.. 16-address-decode.rst  Test of the AXI address decode
.. ------------------------------------------------------------------

=============================================
Runs 53 to 57: test of the AXI address decode
=============================================

1 The missing test
==================

The register slave keeps address bits 11 to 2 of each AXI read and write
as the word that it decodes (interface, section 5.1: unmapped offsets
read 0 and ignore writes). A decode that leaves out bit 11, such as
``read_word <= axi_araddr[10:2]`` in ``rtl/mmu_axi_regs.sv``, makes the
unmapped offsets 0x800 to 0x80C alias the four registers. The AXI test of
the testbench reads and writes eight unmapped offsets from 0x010 to
0x02C and eight drawn at random, and none of the random ones fell in
0x800 to 0x80C, so such a decode passed every test of continuous
integration.

The test ``tests/axi_decode.patch`` is added to the AXI test of release
1.6's testbench, after ``eco/eco4/tb.patch``:

* LPID is written 0x5A and INJECT 0xE (GROUP 7, ARM 0), and ENABLE keeps
  its reset value 3, so that the three read other than 0. PERR_LOG is
  empty and reads 0.
* For each address bit 11 to 2 and each register, the register's offset
  with that bit inverted is read, and the value is compared with the
  reference model's: the register at that offset, or 0 where it is
  unmapped.
* Each of these offsets that is unmapped is then written with data whose
  field differs from the register it would alias (0xFFFFFFA5 at LPID's,
  0xFFFFFFFC at ENABLE's, 0xFFFFFFFE at PERR_LOG's, which leaves the
  clear bit 0, and 0xFFFFFFF0 at INJECT's, which leaves ARM 0), and all
  four registers are read and compared with the model.
* LPID and INJECT are written 0 again.

That is 40 reads at the inverted offsets, 32 writes and 128 reads after
them, and the ``axi`` run grows from 4 to 6 µs of simulated time.

The testbench of release 1.0 and the testbench patches of releases 1.1
and 1.3 are locked files. A first version of the test in release 1.0's
testbench failed the ``lock`` check of every configuration in a trial of
continuous integration (``fail files: 1 of 10 locked files are missing
or changed: tb/capuchin_mmu_tb.sv``), so the test is a patch on release
1.6's testbench, and the benches of releases 1.0 to 1.5 keep their AXI
test as it was.

2 Planted faults
================

``tests/faults/read_decode_bit11.patch`` is the decode above, and
``tests/faults/write_decode_bit11.patch`` the same on the write side
(``write_word <= axi_awaddr[10:2]``). ``signoff/capuchin_mmu_eco4.toml``
applies each to release 1.6's patched sources under ``build/eco4``, and
the bench must fail.

Run 53 (``--only faults``) ran them with release 1.6's testbench without
the new test, built with ``make mend-sources MEND_BENCH_PATCH=`` from the
files of commit 9cfc653::

    FAIL  faults       3 of 5 items passed, 373 s
            fail write_decode_bit11: no item of bench went from pass to fail
            fail read_decode_bit11: no item of bench went from pass to fail

Run 54 (``--only lock,design,bench,coverage,mutants,faults``, the
continuous-integration set) ran them with the test, on the same files::

    PASS  faults       5 of 5 items passed, 246 s
            pass read_decode_bit11: caught by bench:run/test=axi: BENCH FAIL, after: ERROR edge 2123: read of 800 returned 0000005a, expected 00000000
            pass write_decode_bit11: caught by bench:run/test=axi: BENCH FAIL, after: ERROR edge 2135: read of 000 returned 000000a5, expected 0000005a

In run 54 the bench, coverage (98.85% of lines, 97.99% of branches) and
mutants (30 of 30, 20 of 20) passed as well, and the benches of the
grade's and the revision's release 1.6 configurations (``--only
design,bench``) passed 16 of 16 runs each.

3 Sign-off
==========

The RTL and the layouts are unchanged. On a clean build of every release
on this machine, whose routed DEFs match the digests of releases 1.0 to
1.5, with ``make mend-netlists`` and ``make mend-same-layout`` passing,
runs 55 to 57 signed off the three configurations of release 1.6 with
``--release`` in the working folder, on the files of commit 9cfc653, each
in a run of its own:

::

    SIGNOFF PASS capuchin_mmu_eco4: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS capuchin_mmu_1ghz_eco4: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS capuchin_mmu_1ghz_lp_eco4: 31 passed; not applicable: antenna, levels, faults

They took 33, 35 and 40 minutes. The ``record`` check passed in each, and
the recorded figures equal those of runs 49 to 51: setup slack +109.5,
+126.8 and +102.6 ps at SS, hold slack +7.6, +6.6 and +7.4 ps at FF,
power 114.81, 127.90 and 127.12 mW at TT, and the revision's logic power
4.767 mW. The bench figures are unchanged (ERAT-hit latency 3, miss
latency 7 in each bank, 2,000 lookups per 1,000 cycles, a sweep of 260
cycles). In each run ``gatesim`` ran every bench run, the new test among
them, on the synthesized and the routed netlist (24 of 24 items),
coverage is 98.85% of lines and 97.99% of branches, and 30 of 30 and 20
of 20 mutants are caught; run 55 caught the five planted faults.

``make mend-checks`` passed on the same build, with release 1.5's RTL
still stopping the new testbench at the assertion of the one-cycle reset
case.

Continuous integration with release 1.6's two added faults took 24
minutes 33 seconds on a clean clone of commit 08d9b04, of which release
1.3's checks, which shared a part with those of releases 1.0 and 1.1,
ran alone from minute 14 to the end. With release 1.3's checks in a part
of their own, it passed its 15 steps in 17 minutes 27 seconds on a clean
clone of commit 70de27e.

4 Not run
=========

``make signoff`` was not run as a whole with the nine configurations, and
the six sign-offs and own checks of releases 1.0 to 1.5, whose testbench
and layouts are unchanged, were not repeated. Neither fault was run through
synthesis or the ``structure`` check.
