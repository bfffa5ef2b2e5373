Release run (1.2)
=================

Both levels were signed off with the SRAM clock gates in one fresh clone of
commit ccf14df with an empty ``build/``: ``make signoff
SIGNOFF_FLAGS=--release``, then the same with ``LEVEL=kingsnake_hbe_i3``::

  SIGNOFF PASS kingsnake_hbe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS kingsnake_hbe_i3: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lock 5 of 5, record 15 of 15 and every goal passed on both, the power goals
among them: 41.805 mW against at most 54.5 mW on the block (64.2 mW in
1.1) and 52.664 mW against at most 68.0 mW on the derivative (80.0 mW).
``make eco`` changed no cell on either layout. CI passed in a clean clone of
ccf14df with an empty ``HOME`` in 12 minutes 56 seconds.

Own checks
----------

Scan shift, clock report (block 208.8 to 280.4 ps, skew 71.6 ps at SS;
derivative 232.6 to 297.8 ps, skew 65.2 ps), SLVT share, four-state, chain,
26 macro-pin runs, check-views, check-pins and abutment passed on both
levels, and the routed-netlist SRAM clock check passed on the block.

Two own checks failed in the run:

* ``make check-sdc`` failed on both levels on the SRAM read registers' D
  pins in ``shift`` (1,792 on the block), which have no launch once the SRAM
  clocks are gated off. The check now counts scan-flop D pins apart in
  ``shift`` (f428219). Run again in the same clone at c7f025d, it passed on
  both levels.
* Listed miss: the derivative's routed-netlist SRAM clock check fails its
  shift run with "macro clock x after reset" and "macro chip enable x after
  reset" from one macro, while its config and workload runs pass and every
  macro shows no edge in its 104 shift cycles. The cause was not found in
  this session.

Not run: the records of the review rows E1 to E5 with these results, and the
README's targets tables for 1.2 are only partly updated.
