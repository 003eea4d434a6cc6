Run 012: SRAM power
===================

Each track's buffer writer packs eight samples into a 64-bit word and writes it to one of the track's three 256x64
SRAMs, so a bank sees a write about once in 24 sample cycles while the track records. The re-timing engine reads a
frozen segment through the same port, one word every eight cycles of a pass. Run 009's top power report gave 95.3 mW
on the workload, 72.8 mW of it as macro power. Read as the twelve SRAMs' power, that is about 43 pJ per SRAM per
clock, as if every SRAM were accessed on every clock.

Cause
-----

The SRAMs take 3.83 mW. The sign-off's macro figure counts each hardened partition with the power of the partition's
own run and adds it to the SRAMs. The four partitions' rows in the top's instance table are zero, and the report says
so::

    PASS  power   95.32 mW on the run test=workload, mode func, corner typ_1p20V_25C
          note: each track_channel counts with the 17.23 mW of its own run
    figures: macro_power_mw=72.756

The SRAM rows of the instance table add up to 3.830 mW, and 3.830 + 4 x 17.232 = 72.756 mW. An SRAM takes 0.23 to
0.42 mW, which is 1.6 to 3.0 pJ per clock.

The enables are asserted only on an access. A simulation of the workload on the RTL, with a counter bound to each
``sram_256x64``, gave the accesses below. They agree with the duty of ``A_MEN`` in the sign-off's activity (0.0450 for
track 0, bank 0, against 1,168 of 25,957 cycles), and the power step annotated every one of the top's 145,532 pins.

.. list-table:: Accesses in the workload run (25,957 sclk cycles)
   :header-rows: 1

   * - SRAM (track, bank)
     - Writes
     - Reads
     - One access in
   * - 0, 0 / 0, 1 / 0, 2
     - 968 / 649 / 512
     - 200 / 0 / 0
     - 22 / 40 / 51 cycles
   * - 1, 0 / 1, 1 / 1, 2
     - 736 / 489 / 256
     - 256 / 256 / 256
     - 26 / 35 / 51 cycles
   * - 2, 0 / 2, 1 / 2, 2 (track 3 the same)
     - 1,024 / 882 / 512
     - 0 / 0 / 0
     - 25 / 29 / 51 cycles

How the Liberty counts
----------------------

The typical Liberty charges the SRAM's internal energy on each rising edge of ``A_CLK``, by the state of the three
control pins. We checked with one SRAM in OpenSTA that these are the energies the sign-off's power step uses, and that
it weighs each state by the product of the pins' duties, as if the pins were independent.

.. list-table:: Energy per rising clock edge (pJ, typical corner)
   :header-rows: 1

   * - ``A_MEN``
     - ``A_WEN``, ``A_REN``
     - Energy
   * - high
     - 1, 0 (write)
     - 63.44
   * - high
     - 0, 1 (read)
     - 49.63
   * - low
     - 0, 1
     - 0.31
   * - low
     - 1, 0
     - 0.53
   * - low
     - 0, 0
     - 0

Because ``A_REN`` is the inverse of ``write``, the states are correlated, and a write is counted mostly at the read's
energy. From the simulated counts, the clock-edge energy is 3.68 mW for the twelve SRAMs, where the duty product gives
3.09 mW. The SRAMs' share in the report is therefore about 0.6 mW low (an estimate, 0.6% of the total). The power check
has no limit, so no check result depends on it.

Fix
---

No RTL was changed. ``make power-table`` prints a run's power by SRAM, partition and the top's own logic. It fails
when a report, its power check or a figure is missing, when an instance row cannot be read, when the SRAM or partition
count is not 12 or 4, or when the parts do not add up to the report's total within 0.1%. It was shown failing on each
of these, on copies of run 009's report with the part removed or broken.

Two changes were considered and left out:

* ``A_REN`` is high on every idle clock, which the Liberty charges 0.31 pJ. That is 43.5 uW per SRAM and 0.52 mW for
  the twelve, all of their idle power and 14% of their workload power. Driving ``A_WEN`` and ``A_REN`` from the enable
  would remove it. With the sign-off's independent duties, a write would then be counted at the product of the enable's
  and the write's duties, and the SRAMs' clock-edge energy would show as 0.13 mW on the workload against 3.15 mW
  real. We keep the pins as they are until the idle power after the partitions' clock gating shows that 0.52 mW
  matters.
* Gating an SRAM's clock saves the same 0.31 pJ a clock and the ``A_CLK`` net's few microwatts. Its gate would sit in
  the clock path of the SRAM, whose address and write-data pins are a known hold risk because they sit close to the
  flops that drive them, and whose read data into the read register is the top's tightest setup path (+0.094 ns at the
  slow corner).

Figures
-------

The workload figures are run 009's sign-off (``build/signoff/yachats_tr`` and ``build/signoff/track_channel``). The
idle figures come from the sign-off's power step alone, on run 009's layouts and the committed sources, with the
workload's activity counted from 112.0 to 124.0 us (``make power-idle``). In that window no track gets a sample, the
engine is stopped and no reset is asserted. The first session's last sample enters at 110.7 us, and the partition
checks begin at 124.1 us. The top counts each partition with the partition's idle figure. A repeat of the power step
without the window gave run 009's figures again (17.232 mW and 95.316 mW).

.. list-table:: Power before, typical corner (mW)
   :header-rows: 1

   * - Part
     - Workload, run 009
     - Idle tracks
   * - SRAM 0, 0 / 0, 1 / 0, 2
     - 0.418 / 0.285 / 0.250
     - 0.044 each
   * - SRAM 1, 0 / 1, 1 / 1, 2
     - 0.354 / 0.289 / 0.229
     - 0.044 each
   * - SRAM 2, 0 / 2, 1 / 2, 2
     - 0.390 / 0.353 / 0.259
     - 0.044 each
   * - SRAM 3, 0 / 3, 1 / 3, 2
     - 0.390 / 0.354 / 0.259
     - 0.044 each
   * - Twelve SRAMs
     - 3.830 (4.0%)
     - 0.524 (0.8%)
   * - Partition, each
     - 17.232
     - 12.914
   * - Four partitions
     - 68.926 (72.3%)
     - 51.656 (80.2%)
   * - Top logic
     - 22.560 (23.7%)
     - 12.249 (19.0%)
   * - Total
     - 95.316
     - 64.429

An idle partition takes 9.82 mW in its registers and 3.09 mW in its clock tree, and almost nothing in combinational
logic, so the partitions' clock gating should take most of the idle figure. After the layouts are rebuilt and signed
off, ``make power-table`` gives the workload figures, and ``make power-idle SIGNOFF_CORES=4`` the idle ones (about
ten minutes).

Unchecked
---------

* The idle window is fixed in time. A change of the bench or of the workload case can move it. The idle table fails
  on samples, a reset or scan mode in the window, but not on a re-timing pass, which ran from 52.1 to 96.2 us and from
  155.8 to 167.5 us in our simulation.
* Power is at the typical corner only, from the SRAM's typical Liberty, and without glitches.
* The estimates from access counts include the clock-edge energy alone, not that of the address, data and output
  pins.
* No bench was run for this record, as no RTL changed.
