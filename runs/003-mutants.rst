Run 003: mutants on the top's bench
===================================

``signoff run signoff/lemhi_dpd.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic, and runs the ten bench runs on each.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (26 needed)
     - control (14 needed)
   * - first bench (commit 5ec912e)
     - 25 of 30
     - passed
   * - with the survivors answered (commit a6d6b81)
     - 27 of 30
     - 19 of 20

The first run left five survivors over all modules and one in control logic.
Two of them were gaps in the bench:

- ``lemhi_regs.sv:336``, byte 0's strobe stuck at 1 in the write-1-to-clear of
  ``LOAD_STATUS``. No run wrote a status register with a partial strobe. The
  loads, capture and host runs now clear each sticky bit once with the byte's
  strobe low and check that it stays set.
- ``lemhi_regs.sv:399``, the ``UNDERRUNS`` read index with bit 1 inverted. No
  run caused an underrun, so every counter read 0. The host run now starves
  each branch of its own samples a different number of times, reads all four
  counters after each step, clears them one at a time with full, empty and
  plain strobes, and checks that two converter resets in traffic count
  nothing.

The remaining survivors change nothing that a port can show:

- ``estimator.sv:96``, ``clear_addr[1]`` inverted. The clear pass still writes
  all 128 words in the same 128 cycles, in another order within each group of
  four.
- ``xbar_select.sv:15``, bit 7 of the select's shift amount inverted for
  destination 0. Verilator keeps the 7 low bits of the index, so the mutated
  select picks the same source. Copies of the design that zero destination
  d's coupled sample, or point it at another source, fail the datapath,
  workload and loads runs for every d.
- ``lemhi_observe.sv:228``, the fourth actuator SRAM's chip enable stuck at 1.
  It only adds reads, and every reader holds the address and takes the word
  after a read of its own.
- ``gain_tables.sv:33`` (control), every table write also writes the
  neighbour table. A load writes the kinds in the order current, previous,
  neighbour, so the neighbour table ends right, and the branch is idle or
  muted while the load runs. Only a bench that drives ``tbl_kind`` at the
  partition could see it; none exists.

Coverage with the new bench (``--only design,bench,coverage``): 98.40% of
lines (986 of 1,002) and 98.12% of branches (469 of 478). The misses are
mostly ``default`` arms, ``estimator.sv:77`` (``lag > 0``) and the
``test_mode`` arm of ``reset_sync``.
