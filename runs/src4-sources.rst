Run src4: sign-off of the sources
=================================

``signoff run signoff/tcp_splice.toml --only lock,design,bench,coverage,mutants`` at the commit
that added the option-layout sweep to the testbench. Every check that needs only the sources
passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        14 of 14 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 135 s
   PASS  mutants      2 of 2 items passed, 212 s
   figures: bench_latency_cycles=12 bench_latency_spread_cycles=0 bench_mpps=500 bench_cycles=5236

The nine testbench runs took 1.7 s of simulation together. The workload run sustains one header
every two cycles (500 Mpps at 1.0 GHz), and every header of every run leaves exactly 12 cycles
after its first beat.

Mutants
-------

28 of 30 mutants drawn over all modules and 20 of 20 in control logic were caught. Two survive,
and we found no test that the specification allows for either of them:

* Survivor 23 (option locator, bit 1 of the walk into the fifth option segment stuck at 0, in
  the stage for entry byte 31). The walk from byte 0 is a single chain, and it can enter that
  segment only once, so byte 26 being reached and the walk also crossing at byte 31 cannot
  happen together. Faults of the same kind in the stages for entry bytes 25 and 26 were planted
  by hand and are caught by the options run. We believe the mutant changes no output, but
  the tool did not prove it within its time limit.
* Survivor 26 (register port, the load enable of the core-side snapshot register inverted).
  The register then reloads the counter every cycle instead of once, and the fabric samples
  it after the acknowledge has crossed back, so the value still comes from a core cycle
  within the read's wait states, as the specification allows. What the mutant really breaks
  is the stability of the data under an acknowledged handshake, which a zero-delay simulation
  cannot see.

Earlier runs
------------

Run bench1, before the register-port fixes, failed five runs (bypass, core_reset, fabric_reset,
pll_relock and registers). The causes were in the register port: ERROR responses did not return
zero data, a fabric reset alone set ``table_cleared``, READBACK kept its value over a fabric
reset, and a command in progress at a core reset was dropped instead of carried out after the
table clear. All four were fixed at the cause, and run bench2 passed all nine runs. Before that,
the checksum of headers with a SACK option of fewer than four blocks was wrong, because the edges
past the option length entered the checksum as 0 - delta. That was fixed in the rewrite adders.

Not run: gate-level simulation, equivalence and every layout check.
