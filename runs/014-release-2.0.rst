Run 014: release 2.0
====================

``signoff run signoff/tld_compact.toml --release -j 8`` ran on commit e950e04
in the clone and build of run 013. The commits between run 013's b7e190d and
e950e04 change documents and run records, the compact pin table's title and
the option of ``checks/pin_table.py`` that writes it, the tools README, and
the drop goal of ``signoff/tld_compact.toml``. No file of the build was made
again. It took 35 minutes and passed with nothing open::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       16 of 16 items passed, 412 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tld_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with those that run 013 wrote
to ``runs/signoff.csv``, and all 20 agree. The goals now include the drop
(``ir_drop_pct`` 1.21 against 1.22). The faults check ran the compact pin
table's check on the new title, unplanted and planted.

Release 2.0 is commit e950e04. No second clean build was made for this run.
