Top floorplan: supply vias to the banks
=======================================

With the bank's first released abstract in place of the provisional one,
pdngen stopped the floorplan::

    [WARNING PDN-0232] The grid "banks - u_bank0" (Instance) does not contain any shapes or vias.
    [WARNING PDN-0232] The grid "banks - u_bank3" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

Both abstracts have the same outline and the same vertical M5 supply straps.
In the released one each strap is a port of its own, 26 for each net, where
the earlier one had a single port. The macro grid was laid over the bank's
outline (``-grid_over_boundary``) and made no via stacks from the M8 straps
to these ports. Laid over the supply pins (``-grid_over_pg_pins``) it makes
them.

.. list-table::
   :header-rows: 1

   * - bank grid
     - via stacks M5 to M8 over ``u_bank0``
     - grid check
   * - over the outline
     - none
     - PDN-0233, no floorplan
   * - over the supply pins
     - 445 for VDD, 445 for VSS
     - every shape of VDD and VSS connected

The drop across these stacks is not judged yet. It needs the routed top and
the signoff ``ir`` check against the bump sources.
