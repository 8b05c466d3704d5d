Revision B RTL freeze
=====================

The RTL of release 1.0 was reopened for Revision B alone, with the integration notes' first known risk
(the ATIP CRC-14 generator, check inversion and sync pattern, unchecked against the recordable-disc
standard) as its reason. The change is commit 487c282: the five ATIP registers and their write rule in
``spi_regs``, the serial CRC register ``atip_crc_serial`` and the programmable sync and compare in each
framer, and their wiring. Nothing else of the RTL changed against release 1.0 (5999e18)::

   rtl/atip_crc_serial.sv |  27 +++++++++++
   rtl/atip_framer.sv     |  46 +++++++++++++++---
   rtl/berneray_core.sv   | 128 +++++++++++++++++++++++++++++--------------------
   rtl/berneray_pkg.sv    |  13 +++++
   rtl/spi_regs.sv        |  37 ++++++++++++++
   rtl/wobble_atip.sv     |   8 ++++

``berneray_core.sv`` only declares the four new settings and connects them, and its port lists were
realigned to the longer names.

The RTL is frozen again from this commit on, at the state of 487c282. What it was frozen on:

- The chip testbench, all twelve runs with the new ``atip_custom`` run, in sign-off's bench check, and
  its coverage (98.27% of lines and 97.58% of branches) and mutant checks (29 of 30 and 15 of 20
  caught), run with ``--only lock,design,bench,coverage,mutants,faults`` after commit fb0af43.
- The eleven unit benches (``make unit``), the ``spi_regs`` bench with its write-rule cases among them.
- ``make formal-atip``: the programmable check with the reset values gives the fixed check's verdict
  for every time and check word.
- The Revision B layout of commit 4c63a3d and sign-off's timing, layout and deck checks on it.

A later change to ``rtl/`` needs a reason of the same weight and a new freeze.
