================
Report excerpts
================

Short excerpts of the reports of runs route2 (the flow at f1c4a25 and its whole sign-off run), route2eco (route2 after the post-route repair stage) and the base of the clean run (``runs/clean_signoff.rst``), cut from the tool logs. The only edit is the build machine's folder, cut from the paths so that they start at ``build/``.

.. list-table::
   :header-rows: 1

   * - File
     - Taken from
   * - ``route2_place.txt``
     - the flow's placement report (``flow/report_place.tcl``)
   * - ``route2_congestion.txt``
     - the final congestion report of global routing
   * - ``route2_drc.txt``
     - the detailed router's violation counts and the antenna checks after it
   * - ``route2_worst_setup.txt``
     - sign-off's worst setup path at ss in ``func``
   * - ``route2_signoff.txt``
     - the verdict lines of the whole sign-off run
   * - ``route2_own_checks.txt``
     - ``make post-check`` and ``make clock-check`` on the final database with sign-off's parasitics
   * - ``route2eco_signoff.txt``
     - the verdict lines of the whole sign-off run of route2eco
   * - ``route2eco_own_checks.txt``
     - ``make post-check`` and ``make clock-check`` on route2eco with sign-off's parasitics
   * - ``base_worst_setup.txt``
     - sign-off's worst setup path of the clean run's base at ss in ``func``, its header and slack lines
   * - ``base_worst_hold.txt``
     - sign-off's worst hold path of the clean run's base over every mode and corner (``shift`` at ff), its header and slack lines
