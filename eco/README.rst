Release 1.1 patches
===================

Release 1.1 adds a rank limit per user (``MODE(u)`` bits [5:4]) to release
1.0. The release 1.0 sources stay as they are, and the change is kept here
as three patches for ``patch -p1`` from the project's root:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Content
   * - ``max_rank_rtl.patch``
     - The register field, the captured limit per user, the limit per score
       bank in the scheduler and the limited final scan
   * - ``max_rank_model.patch``
     - The model's register field, capture and limited choice, and its
       tests
   * - ``max_rank_tb.patch``
     - The testbench's case folder plusarg and figure check, the generator's
       runs ``rank_choice`` and ``rank_traffic`` with their case files, the
       unit tests of the changed ports, and the bench runs of the release
       1.1 design description

``make max-rank-src`` applies them to a copy of the sources in
``build/max_rank/src``, and ``make max-rank-test`` runs the copy's model,
unit and bench tests. ``make max-rank`` synthesizes the copy and patches the
routed release 1.0 layout, as the plan describes in its section Release
1.1.

Release 2.3 patches
-------------------

Release 2.3 adds ``CTRL[4]`` ``single_layer`` to release 2.2 as a
metal-only change. Its RTL, model and testbench changes are three more
patches, applied after release 1.1's to a copy of release 1.1's copy:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Content
   * - ``single_layer_rtl.patch``
     - The register bit in ``tpmi_regs`` with its read-back, and the
       captured limit of 1 in the estimator's shape stage
   * - ``single_layer_model.patch``
     - The model's ``CTRL`` field and capture, and its tests
   * - ``single_layer_tb.patch``
     - The bench run ``single_layer`` with its case files, release 1.1's
       two rank runs as one run ``rank`` (sign-off allows twelve runs),
       the unit tests of the changed ports, and the design description's
       runs in ``build/single_layer/src``

Release 2.3 also takes ``STATUS`` bit 16 from the users in bits [15:0].
Releases 1.0 to 2.2 keep their layouts and their fault, so the mend is two
more patches, applied after the three above:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Content
   * - ``status_busy_rtl.patch``
     - ``status_busy`` as the OR of the scheduler's ``busy_users`` register
   * - ``status_busy_tb.patch``
     - The bench check of bit 16 against bits [15:0] in every ``STATUS``
       read, one-group occasions with ``STATUS`` polled from each port-3
       eop in the run ``single_layer``, and the scheduler unit test's
       check of ``status_busy``

``make single-layer-src`` applies all five in ``build/single_layer/src``, and
``make single-layer-test`` runs the copy's model, unit and bench tests.
``make single-layer-TARGET`` makes the metal-only change on the release
2.2 layout, as the plan describes in its section Release 2.3.
