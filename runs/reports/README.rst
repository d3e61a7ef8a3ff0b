================
Report excerpts
================

Short excerpts of the reports of runs route2 (the flow at f1c4a25 and its whole sign-off run), route2eco (route2 after the post-route repair stage) and the base of release 1.0's clean run (``runs/clean_signoff.rst``, excerpts committed at b248465), cut from the tool logs. The only edit is the build machine's folder, cut from the paths so that they start at ``build/``.

The ``worst_paths_release_1_1_*`` files are excerpts of the release run of release 1.1, ``make signoff`` at 95034d2 from an empty ``build/``.
``make worst-paths`` wrote each one from one database's sign-off output folder, and the folder it read is named at the top of the file as the script printed it.
They are not edited.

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
     - sign-off's worst setup path of release 1.0's base (the clean run) at ss in ``func``, its header and slack lines
   * - ``base_worst_hold.txt``
     - sign-off's worst hold path of release 1.0's base (the clean run) over every mode and corner (``shift`` at ff), its header and slack lines
   * - ``worst_paths_release_1_1_base.txt``
     - worst setup and hold slack of each mode and corner of release 1.1's base, its worst setup path at ss in ``func``, the worst hold path of each mode at that mode's worst hold corner, and the next four endpoints after each path
   * - ``worst_paths_release_1_1_eco_a.txt``
     - the same for ECO A of release 1.1
   * - ``worst_paths_release_1_1_eco_ab.txt``
     - the same for ECO B of release 1.1, built on ECO A

The release 1.1 excerpts give these worst slacks, in ns as the reports print them.
Setup is worst at ss in ``func`` and hold at ff in ``shift`` on all three databases.

.. list-table::
   :header-rows: 1

   * - Database
     - Worst setup
     - Worst hold
   * - base
     - +0.3680
     - +0.0415
   * - ECO A
     - +0.3683
     - +0.0419
   * - ECO B
     - +0.1262
     - +0.0408
