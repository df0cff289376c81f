Run 035: revision 1.4, its layout and its first whole sign-off
==============================================================

Revision 1.4 mends three faults of revisions 1.0 to 1.3 (``repair/rtl.patch``
on revision 1.3's copy):

- ``tld_aligner`` loaded ``pending_context`` from ``read_valid`` for every
  read, also for an active-set read that a tile switch, call or return
  drops, and its arrival select ORed ``read_data[c] & pending_context[c]``
  without ``pending_valid``. A line taken from the R register in the next
  cycle was ORed with the dropped read's line. The select now takes
  ``pending_valid & pending_context[c]``.
- At a call the aligner cleared ``fetch_ended`` and saved only the return
  point, so a tile whose last chunk ends with a call (return point at the
  next main slot, which no request fills) waited for ever after the return.
  The call now saves ``fetch_ended & (queue_bytes == 0)`` and its error
  flag, and the return restores them, so the tile ends with ``CHAIN_END``.
- ``tld_csr`` closed the configuration port with a flop of
  ``~cfg_rst_n``, so the ready signals stayed high through the first
  ``cfg_clk`` cycle of the reset, and the edge that reset the response
  registers also took the transfers. ``cfg_rst_n`` now gates
  ``port_open`` at once; the flop keeps the port closed for the first cycle
  after the reset, as before.

Tests
-----

Each fault has a test written from the fault reports and the interface, by
an engineer who did not write the repairs. The sign-off command allows the
bench twelve runs (``design``: "bench/runs: 15 runs (at most 12)" with the
first patch, three cases of their own), so each test is a second part of an
existing case, run after a restart of both domains: transfers held through
``cfg_rst_n`` in ``reset``, ten layouts of a last chunk that ends with a
call to either segment type in ``errors``, and a tile switch and a return
swept over the R beat's arrival in ``directed`` (the windows are hit at
chunk latencies 59 and 134). ``make repair-cases-before`` on revision 1.3's
RTL:

.. code-block:: text

   reset         fails  on revision 1.3, wanted fails
     BENCH FAIL: AXI4-Lite handshake at an edge that samples cfg_rst_n low (cycle 7245)
     BENCH FAIL: read of 000 offered with cfg_rst_n: no response in 20 cfg_clk cycles (cycle 7283)
   errors        fails  on revision 1.3, wanted fails
     BENCH FAIL: item 529 not out within 600 cycles, 0 reads outstanding: expected index beat ... last 1 error 1
   directed      fails  on revision 1.3, wanted fails
     BENCH FAIL: item 981: expected index beat tile 43a8 count 4 ... data 00000000fffffffe00000000ffffffff (cycle 6327)
   repair-cases-before: 12 cases as they must be on revision 1.3

The other nine cases pass on revision 1.3, and all twelve pass on revision
1.4 (sign-off's ``bench``). ``directed`` also fails at item 1413, the
return's window.

Layouts
-------

The level ``tld_repair`` runs release 4.1's flow, settings and spare groups
on revision 1.4 (``flow/repair.mk``). Times are at eight threads.

=====  ===========================================  ==========  ===========  =========  ===========
try    change                                       setup (SS)  hold SS, FF  reach max  result
=====  ===========================================  ==========  ===========  =========  ===========
1      release 4.1's settings                       +23.3 ps    +33.4, +9.4  17.14 um   spare check fails
2      blockages before the first placement         +4.9 ps     +27.4, +7.8  (not run)  withdrawn
3      blockages before placement's legalisation    +3.3 ps     +26.3, +7.2  (not run)  withdrawn
4      blockages before the route stage's repair    +27.4 ps    +33.2, +9.2  16.73 um   taken
=====  ===========================================  ==========  ===========  =========  ===========

Setup and hold are the flow's final timing. The first layout met timing
(sign-off ``--only logic,layout,decks,timing``: 21 passed, setup +26.1 ps
at SS) but its spare check failed:

.. code-block:: text

   reach over 60215 cells to the nearest of 97 group centres (|dx| + |dy|): max 17.14 um
   worst cell _087208_ at (15.15, 162.13) um from the core's corner, rows, nearest group g065
   spare_cells: FAIL reach max 17.14 um at _087208_ exceeds 17.0 um (1 cells beyond)

``_087208_`` is the port buffer of ``m_axi_araddr[0]``, in the top row near
the north-west corner. The groups nearest that corner (g064 and g065) are
square groups about 10 um lower, so the top two rows west of x = 15.3 um and
three rows at the west edge are more than 16.9 um from every group.
``flow/settings/repair.tcl`` keeps two boxes there free of cells. Made
before the first global placement, they moved the whole placement, and
made before placement's legalisation they changed the clock trees; both
times the read ID match came out near +4 ps in the flow. ``flow/route.tcl``
now makes a build's blockages before the repair on global routes, whose
legalisation moves the few cells in them, so placement and clock trees are
the first layout's. The first box had to start east of the rows' end caps
(``DPL-0033`` on five ``PHY_EDGE_ROW_*_Left`` cells at x = 0).

The first layout's hand-off timing check failed a correct model:
``cfg_rst_n``'s setup slack read 798.8 ps in the model session against
111.2 ps in the block, because the input's search stopped at the model
cell's pin and never reached the outputs through its new combinational
arcs. The check now asks for the outputs too (commit 0972be9), passes on
releases 4.1 and 4.3, and a new fault that drops the arcs from ``cfg_rst_n``
is caught.

Sign-off
--------

``signoff run signoff/tld_repair.toml -j 8 --record`` on layout 4 (commit
ab80657 with the level's views, own checks, proof and drop run made first,
15 minutes), 32 minutes:

.. code-block:: text

   PASS  lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3,
         mutants 2 of 2, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7, drc 3 of 3,
         lvs 7 of 7, ir 2 of 2, power 4 of 4, slack 36 of 36, faults 20 of 20,
         goals 6 of 6, ...
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tld_repair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

===========================  =====================  =====================
figure                       release 4.1 (run 027)  release 4.3 (run 035)
===========================  =====================  =====================
setup at SS                  +12.5 ps               +26.4 ps
hold at SS, FF               +21.5, +8.8 ps         +33.2, +9.4 ps
shift setup at SS            +4.61 ns               +1.85 ns
cfg_rst_n to the readies     (no such path)         +101.8 ps of 219 ps
power at TT                  70.42 mW               70.44 mW
drop VDD, VSS                0.643%, 0.614%         0.643%, 0.639%
port skew, clock skew        36.2, 49.2 ps          34.7, 48.4 ps
cells synthesized, placed    49,228, 62,666         48,176, 61,425
SLVT share                   10.8%                  12.9%
spare reach                  16.71 um               16.73 um
mutants                      29 of 30, 19 of 20     29 of 30, 19 of 20
coverage, lines, branches    99.8%, 99.7%           99.8%, 99.7%
===========================  =====================  =====================

The worst setup path is the read ID match, as in release 4.1
(``m_axi_rid[3]`` to ``u_prefetch.entry_order[3][3]``), and the worst hold
path at FF is in the decoder's output spill (``out_entry[70]`` to
``spill_entry[1][44]``). Shift setup fell because the path from
``cfg_rst_n`` to the ready signals is timed against the shift mode's 4 ns
budgets each way at 10 ns. The two surviving mutants are release 4.1's
(``segment_reserved``'s address bit 2, context 5's ``ring_clear_main``),
and the two uncovered lines are the decoder's lines 215 and 216, as before.

Not run here: ``make signoff`` of all configurations from a clean checkout
(run 036).
