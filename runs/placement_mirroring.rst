The top's placement: a tie in the mirroring
===========================================

The top's placement database (``4_place.odb``) has come out in two forms from the same input and settings: release 1.0 and release 1.2 wrote one, release 1.1 and a second run in another folder the other. We traced the difference and tried the tree stage's cure on it. The flow is unchanged.

Cause
-----

The two forms differ in two records of 3 bytes each, swapped between them. They belong to the repeaters ``wire5082`` and ``wire5083`` (``BUFx6f_ASAP7_75t_L``), which stand at the same x (183.33 um) one above the other (y 387.45 and 427.95 um), ``wire5083`` driving ``wire5082``. In one form ``wire5082`` is MX and ``wire5083`` R180, in the other the reverse, and the bytes are their orientation and the left edge of their bounding box (183.33 or 183.87 um). Either choice gives the same wire length, so ``optimize_mirroring`` settles a tie. Read back by ``openroad -python``, the two instances have the same master, origin and connections in both forms and differ only in orientation. The rest of the files is the same bytes.

Trial
-----

The tree stage already mirrors in a session of its own, because the repair session's mirroring changed from run to run. We split the placement the same way in a scratch copy of ``flow/place.tcl``: the legalized database was written before ``optimize_mirroring``, and a second session read it, mirrored, checked and wrote the stage's database.

.. list-table::
   :header-rows: 1

   * - run, top, from release 1.2's ``3_pdn.odb``
     - legalized database
     - ``4_place.odb``
   * - placement in one session, scratch folder
     - written once
     - release 1.2's form
   * - three mirroring sessions on that database, scratch folder
     - the same
     - release 1.2's form in all three
   * - both sessions through ``make top-place``, the release 1.2 build
     - the same bytes as the scratch folder's
     - release 1.1's form

The lane's placement came out the same bytes as all three releases' in each of these runs (one placement session and two mirroring sessions in a scratch folder, and ``make lane-place``).

So a session of its own does not settle the tie. It follows the folder that the tool runs from, as the tree stage's mirroring did at the top (run record Release 1.1: a repeatable tree stage). The tree stage writes the same database from either form, and no later result differs, so we kept the flow as it was and restored the release 1.2 build's placement files, stamps and reports from a copy. ``make top-views`` on that build then ran nothing.

Not done: leaving the placement's mirroring out. It would change the orientation of 9,637 of the top's cells ahead of the tree and so the whole layout, which a release would have to rebuild and sign off again.
