yerres_sgm, placement with the four partitions
==============================================

The top was placed with ``sgm_pair`` as a hardened block from its placed
abstract (one timing view per corner, each from its own session), four
copies at a pitch of 1660.32 um, then the top-logic region at the east end.
Its figures rest on the partition's pre-tree timing view, so they are
estimates.

First run
---------

.. code-block:: text

   Total           856608        222385           25.96%             4 /  6 / 23680
   wns max -0.90
   tns max -10.29

Nearly all of the overflow sat over the partitions. The layout picture
showed the pixel port buffers placed in the channels, with their wires
running back over the partitions to the pixel pins, and tie cells for
``u_pair0`` with no row west of it.

Fix: the pixel pins sit right above the partitions' own pixel pins with no
port buffer, and a 40 um channel was added west of ``u_pair0``.

Second run
----------

.. code-block:: text

   Total           881916        152792           17.33%             0 /  0 /  0
   core 8511898 um2, cells 21137 (2239 buffers), cell area 372629 um2, macro area 7314362 um2
   wns max -1.23
   tns max -72.41

In the ``func`` mode every path meets setup; the worst is +0.61 ns from
``m_axis_tready`` into the stream logic. The failing paths in the flow's own
constraints all start at ``scan_en`` or ``test_mode``, which that SDC leaves
free and budgets at 30% of the 8.68 ns period across the 7.9 mm strip. In
the ``shift`` mode they are timed at 40 ns, and in ``func`` and ``bist`` they
are constant. The die is 7865.44 x 1099.98 um (7.15:1); the top-logic region
is 1164.96 x 1084.86 um at 52% utilization.

Open: the top's power grid has no Metal5 straps in the channels or the
top-logic region (pdngen ran for over 35 minutes with straps kept off the
partitions), and no IR drop has been computed.

Retimed
-------

The flow's constraints now leave out setup on paths from ``test_mode`` and
``scan_en`` (they change only in shift, timed at 40 ns in its own mode), and
keep their hold. The same placed database, timed again:

.. code-block:: text

   wns max 0.00
   tns max 0.00
   worst slack min -0.52

Hold before the clock tree is still -0.52 ns at the template macro's
``A_DIN`` pins.
