Runs
====

Every figure below was measured on the flow's own reports at WINDOW 4, from the RTL of commit 699f96e with the
uncommitted tile, core and periphery changes that landed by commit 2f6c903. Setup is at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - cells
   * - tile-1
     - route
     - +14.0
     - 0
     - +7.9
     - 0
     - 0
     - 29,426 placed, 28,507 synthesized
   * - top-1
     - route
     - +35.1
     - 0
     - +9.2
     - 0
     - 0
     - 48,216 placed, 32,428 synthesized

Records of the runs that decided something: `the window depth <window.rst>`_ and `the spine height <spine.rst>`_ and `the first mutant draw <mutants.rst>`_.
