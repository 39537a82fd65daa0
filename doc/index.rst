Band merge subsystem
====================

These documents describe the band merge subsystem and its prototype on the
LFE5U-85F-8BG756C. Read them in the order below. The specification and the two
documents after it are binding, and the unit documents give each unit's own design.

.. list-table:: Documents in reading order
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - :doc:`release_notes`
     - Releases 2.0, 1.1 and 1.0: commits, bitstreams, results and known issues
   * - :doc:`specification`
     - Formats, budgets, protocols and rules of the subsystem
   * - :doc:`sizes_and_margins`
     - Periods, rates, buffer sizes and margins derived from the specification
   * - :doc:`resets`
     - What a reset of each clock domain alone does, and the spoiled-page rules
   * - :doc:`interface`
     - Ports, registers and the outcome where requests meet
   * - :doc:`clocks_resets`
     - Clock domains, PLL settings, reset sources and top-level crossings
   * - :doc:`pin_plan`
     - Pins, banks and I/O standards (generated from the LPF)
   * - :doc:`floorplan`
     - Die grid, pad positions, the held band RAMs and where each unit sits
   * - :doc:`utilisation`
     - Logic cells and RAMs of each unit beside the specification's estimates
   * - :doc:`timing_budgets`
     - Timing budget of every external interface and the list of clock crossings
   * - :doc:`design_review`
     - Faults found in the architecture, their fixes and what covers them
   * - :doc:`protocol_models`
     - Murphi models of the download protocol and the directory pipeline
   * - :doc:`model`
     - Bit-exact model, case generator and case files
   * - :doc:`host_port`
     - USB host port, its commands and local registers, and trace capture
   * - :doc:`ethernet`
     - RGMII MAC, receive FIFO and pause frames
   * - :doc:`hyperram`
     - HyperRAM controller, arbiter and PHY
   * - :doc:`head_links`
     - Head link transmitters and LVDS outputs
   * - :doc:`host_software`
     - Host package and the ``rme-host`` tool: install, commands, exit codes
   * - :doc:`host_tests`
     - Unit tests, co-simulation against the RTL and planted faults of the host package
   * - :doc:`bringup`
     - First checks on a new board, in order

.. toctree::
   :hidden:
   :maxdepth: 1

   release_notes
   specification
   sizes_and_margins
   resets
   interface
   clocks_resets
   pin_plan
   floorplan
   utilisation
   timing_budgets
   design_review
   protocol_models
   model
   host_port
   ethernet
   hyperram
   head_links
   host_software
   bringup
   host_tests
