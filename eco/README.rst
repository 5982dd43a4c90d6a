Metal-only changes
==================

A metal-only change rewires the spare cells of a frozen layout so that a small function can be added or mended in a revision that changes only the routing masks. The spare-cell plan is in the specification's section Spare cells, and the integration notes list what each cluster has left.

Release 1.2 made the alarm-seen flag ``FLAGS[2]`` in this way on its base layout. The flag is now in the sources and in this release's layout, so that change's patch, spare-cell operations, design file, base digest and sign-off configuration are no longer in the tree. Build and sign off release 1.2's base and change from their release commit, de42899, with ``make signoff``.

Naming a change
---------------

The Makefile includes ``change.mk`` only when ``CHANGE_ECO`` is set, on make's command line or in a make include of the change's own. A change needs these:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``CHANGE_RTL_PATCH``
     - its patch of ``rtl/``, ``tb/``, ``model/`` and ``doc/``, applied with ``-p1`` to a copy in ``build/change/source``
   * - ``CHANGE_DESIGN``
     - its design file, naming the RTL, bench, specification and model of that copy
   * - ``CHANGE_ECO``
     - its spare-cell operations, in the statements below
   * - ``CHANGE_CONFIG``
     - its sign-off configuration, with a ``[frozen]`` table that starts from ``$base.def``
   * - ``CHANGE_BASE_DIGEST``
     - the SHA-256 of the frozen base's repaired DEF, without which the operations' cell and net names mean nothing
   * - ``CHANGE_OWNCHECK_RTL``
     - the RTL files that the patch changes, for the own checks' RTL runs
   * - ``CHANGE_LAYERS``, ``CHANGE_MASKS``
     - the routing layers of the changed nets (``met1-met3``) and the GDS layers that may differ from the base's (mcon to met3)

No tool computes a functional patch. Synthesize the changed RTL (``make change-synth``), find where its new registers' fan-in cones meet the base's nets, and write the operations by hand or with a generator of the change's own. Prove the patched logic against the changed RTL before you route it.

Operations
----------

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``use INSTANCE MASTER``
     - takes an unused spare
   * - ``create NET``
     - makes a new net
   * - ``disconnect INSTANCE PIN NET``
     - takes a pin off the net that it is on
   * - ``connect INSTANCE PIN NET``
     - puts a free pin on a net
   * - ``keep INSTANCE PIN NET``
     - checks that a pin stays on a net
   * - ``chain INDEX INSTANCE after FLOP before FLOP``
     - inserts a flop into a scan chain
   * - ``group TITLE``, ``rtl TEXT``
     - name a group of operations and the RTL that it implements

Stages
------

``make change`` builds the changed layout in ``build/change/flow`` from the base in ``build/flow``:

#. ``flow/change.tcl`` checks that the base DEF has the recorded digest, applies the operations with no cell added, removed, moved or resized, takes the wires off every net whose pins changed, and writes the patched layout, the list of changed nets and the new scan chains.
#. ``flow/change_route.tcl`` reads the patched DEF in a session of its own, turns every other net into a special net holding its shapes, and routes the changed nets on the change's layers alone.
#. ``flow/splice_def.py`` puts their wiring into the patched DEF and fails unless every other net, cell, pin and supply shape equals the base's. ``flow/change_check.tcl`` checks the changed nets for opens, antennas and design rules.
#. ``flow/gds.py`` streams the layout, and ``flow/change_layers.py`` compares it with the base's GDS layer by layer: only the change's masks may differ.

``make change-signoff-run``, ``change-owncheck`` and ``change-handoff`` then sign off the change, run the project's own checks on it and build its hand-off views with their check and the test top. ``make change-paths`` gives setup at ss and hold at ff through each changed net, and ``make change-picture`` draws the changed nets over the cells around them.
