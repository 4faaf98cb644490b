Apply handshake after power-up and a core reset
===============================================

Two faults of the apply handshake between ``dwln_config`` (``cfg_clk``) and
``dwln_core_control`` (``clk``) had one cause: each side trusted handshake
state that the other side's reset, or power-up, had not yet made valid.

- A core that left reset before the configuration reset had acted captured the
  power-up value of the configuration side's request flop, with the request
  counts, which have no reset. It applied a count that nobody wrote and waited
  for that many weight records.
- A core reset cleared the acknowledge while a handshake was in flight. The
  configuration side took the low acknowledge as the end of the handshake and
  ``BUSY`` fell. The core then captured the request, still raised in its
  synchronizer, again and raised the acknowledge once more, so ``BUSY`` rose
  again, and an ``APPLY`` written in the gap was accepted.

Fix (commit 4981df5)
--------------------

- The request and the snapshot request leave ``dwln_config`` through an AND
  with ``cfg_rst_n`` itself and with the synchronized reset, so that the core
  sees 0 from the moment the reset is asserted until the flops behind it are
  cleared, also while ``cfg_clk`` is stopped. The integration notes ask for
  ``cfg_rst_n`` to be low by the time ``rst_n`` is released at power-up.
- A core reset lets the acknowledge fall with the synchronized request but
  never drops it by itself. A separate ``captured`` flag, cleared by the core
  reset, captures a request still raised at the release once more.
- The crossing entry of the sign-off configuration names the request flops
  and lets the configuration reset synchronizer gate them. The shift
  constraints start their crossing exceptions at the same registers (commit
  7a59714), after the early check of the top failed on the old name:

.. code-block:: text

   FAIL  sdc          22 of 23 items passed, 52 s
           fail read/shift: constraints/dwln_top_shift.sdc:54: instance 'u_config/snapshot_request*' not found

Tests
-----

The testbench gained ``test=power_up`` (two entries: all ones, and the random
start of Verilator seed 29) and ``test=apply_reset``, written from the
specification and the interface's "Where requests meet" (verification notes,
"Testbench runs"). On the RTL of commit b24a7c8, before the fix,
``signoff run signoff/dwln_top.toml --only lock,design,bench`` failed both:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 33 s
           fail run/test=power_up,seed=2,verilator+rand+reset+2,verilator+seed+29: BENCH FAIL first apply after power-up: APPLIED reads 186, expected 96, after: ERROR cycle 312: power-up, before any apply: register 04 reads 0002, expected 0000
           fail run/test=apply_reset: BENCH FAIL 112 errors

``test=apply_reset`` failed in 65 of its 80 cases, for example with ``BUSY``
reading 1, 1, 1, 0, 1 in the frames after the ``APPLY``. The all-ones start of
``test=power_up`` passed on the old RTL in 65 release timings. From random
starts about 9% failed (26 of 300), which is why the second entry names its
seed.

On the fixed RTL (main at 366691a) the bench passes 16 of 16 items. Every
reads-only case of ``test=apply_reset`` reads ``BUSY`` 1 at A + 1 to A + 5 and
0 after, with 75 cases applied again after the core reset and 5 unconfigured.

The four-state reset check (``make xcheck``) now runs a ``core-first`` order
beside the old one. Both orders passed on the RTL before the fix as well, for
all twelve release pairs of the ``core-first`` order, so the unknown request
reached no port in that simulation. Verilog takes the ``else`` branch of an
unknown ``if`` condition, which is a likely reason, not traced. A reset
synchronizer whose output never asserts, given with ``--replace``, failed both
orders. Both pass on the fixed RTL.

Not covered
-----------

- A seeded start reaches the power-up fault only in the builds where it brings
  the request flop up at 1. No bench entry reaches it from zeros or all ones.
- Within 4 to 7 ns every case of ``test=apply_reset`` ends applied again. The
  unconfigured outcome is reached only with the reset 11 to 13 ns after the
  ``APPLY``.
- With ``cfg_rst_n`` low for exactly the minimum, its release can land in
  the synchronizer's setup window at the edge after the only edge that sampled
  it low. The synchronized reset then lags the release by less than a setup
  time, during which power-up values of the request flop and the synchronizer
  could reach the core. This follows from reasoning about the synchronizer. No
  simulation can show it, since no simulator models that window.
- The top with the mended RTL, its layout and its sign-off runs are recorded
  in ``top-route-handshake.rst``.
