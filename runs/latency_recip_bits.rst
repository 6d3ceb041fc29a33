Latency at RECIP_BITS 14 and 20
===============================

The specification states one latency of 26 cycles at every RECIP_BITS,
because RECIP_BITS changes only widths. We checked it with the whole
top-level testbench at both ends of the range, on the commit "Constraint
notes: chain 11 is the longest chain". For each value a copy of the
repository in build/recip_latency/ had only the RECIP_BITS line of the
package changed, the cases were generated again from the model, and every
run was made:

.. code-block:: sh

   python3 tests/cases/generate.py
   tests/run_bench.sh designs/babbitt_mbe.json build/bench

.. list-table::
   :header-rows: 1

   * - RECIP_BITS
     - runs passed
     - latency (cycles)
     - pixels per kilocycle
   * - 14
     - 11 of 11
     - 26 in every run
     - 1000.0
   * - 16 (chosen)
     - 11 of 11
     - 26 in every run
     - 1000.0
   * - 20
     - 11 of 11
     - 26 in every run
     - 1000.0

The model follows RECIP_BITS too, so these runs show the latency and the
agreement of RTL and model at each width. They do not show the precision
rule. That rests on the mapping unit's own bench, which finds integer
positions that round elsewhere at RECIP_BITS 14 and none at 16 and 20.
