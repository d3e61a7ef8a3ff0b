================
Report excerpts
================

Short excerpts of the reports of runs route2 (the flow at f1c4a25 and its whole sign-off run), route2eco (route2 after the post-route repair stage) and the base of release 1.0's clean run (``runs/clean_signoff.rst``, excerpts committed at b248465), cut from the tool logs. The only edit is the build machine's folder, cut from the paths so that they start at ``build/``.

The ``worst_paths_release_1_1_*`` files are excerpts of the release run of release 1.1, ``make signoff`` at 95034d2 from an empty ``build/``.
``make worst-paths`` wrote each one from one database's sign-off output folder, and the folder it read is named at the top of the file as the script printed it.
They are not edited.
The ``worst_paths_release_1_2_*`` files are written the same way from the release run of release 1.2 at b6bd0ca (they replace those of the first run at 18b027a, which are in the history of this folder).
``clock_check_release_1_2.txt`` holds the three ``make clock-check`` runs of that release run (base, ECO A, ordinary ECO B) as printed, without the lists of the ten slowest clock pins and of the tied SRAM pins, with the build machine's folders cut from the paths.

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
   * - ``worst_paths_release_1_2_base.txt``, ``_eco_a.txt``, ``_eco_ab.txt``
     - the same for the three databases of release 1.2
   * - ``clock_check_release_1_2.txt``
     - ``make clock-check`` on the three databases of release 1.2 with sign-off's parasitics
   * - ``masks_release_1_1_eco_ab.txt``, ``masks_release_1_2_eco_ab.txt``
     - ``make mask-check`` of the ordinary ECO B against ECO A in the release runs of 1.1 and 1.2, the mask layers it changed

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

The release 1.2 excerpts give +0.1056, +0.1049 and +0.1035 ns of setup at ss in ``func`` (the worst path reads the noise generator's scale register, ``u_regs/noise_scale[7]`` to ``u_channel0/u_noise/scaled_u[8]``, on the base) and +0.0524, +0.0527 and +0.0528 ns of hold at ff in ``shift`` on the base, ECO A and ECO B.
