Global-route overflow from the grid's via arrays
================================================

The first global route of the routed flow stopped with GRT-0116: 31,712
gcells over capacity, almost all of them vertical. The congestion map showed
the overflow in narrow columns under every Metal5 stripe, along the whole
height of the logic band.

The grid script connected Metal1 to Metal5 with ``add_pdn_connect``, which
laid a stack of via arrays on Metal2, Metal3 and Metal4 under each stripe, one
per rail crossing. Over the 5,228 um strip those stacks blocked most vertical
tracks on the lower layers at every stripe. Dropping the connect altogether
left the rails in the centre channel and at the east end unconnected
(PDN-0179), so the connect stayed, limited to four via columns per crossing.

.. list-table::
   :header-rows: 1

   * - Grid connect
     - Gcells over capacity
     - Note
   * - Full via arrays
     - 31,712
     - global route stopped
   * - No Metal1 to Metal5 connect
     - not routed
     - PDN-0179, rails unconnected
   * - Four via columns
     - 1
     - one track over the adjusted capacity, with free tracks left

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
the last gcell stayed over in every attempt (other adjustments, 100
congestion rounds); detailed routing then finished with 0 markers and 0
antenna faults.
