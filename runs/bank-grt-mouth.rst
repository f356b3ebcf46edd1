Bank global route: less capacity at the strip's west mouth (failed)
===================================================================

Run ``bank-route`` left 772 detailed-route violations, nearly all in the
band and the foot of the west channel at x 35 to 50 um, y 4 to 10 um,
beside the crossing strip's west mouth, while its global route had no
overflow there. The idea judged here: make the global route count fewer
tracks over that box, so that it spreads the turn into the strip over more
of the channel's foot before detailed routing starts.

The run started from the same placement and clock tree as the grid fix of
run ``bank-grid-row`` (scratch build, ``make bank-grt``), with
``set_global_routing_region_adjustment`` over the box x 31.96 to 52.20 um,
y 0 to 12 um, at 0.45 against the layers' 0.10.

First try, M2 to M5. The router warned ``GRT-0114 Underflow in reduce``
on tiles with no capacity, and its resource table then showed the vertical
layers with more resources than they have:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal     478210        400223          16.31%
   M3         Vertical       589075       1098605          -86.50%
   M4         Horizontal     453627        377999          16.67%
   M5         Vertical       433790        947518          -118.43%

A route on those figures means nothing, so the run was stopped.

Second try, the horizontal layers M2 and M4 only. The resource table was
sound (M2 16.31%, M4 16.67% reduction), but the router did not remove its
overflow: it went through its 50 extra rounds, took the clock nets' wide
spacing off (``GRT-0273``), and was still in a further series of rounds
after 40 minutes, when it was stopped. The same stage without the box
converges after 30 rounds.

Result: every net between the replicas has to pass the mouth, so the
global route has nowhere to spread them; a box with less capacity only
shows that the mouth is full. The cure lies in the floorplan, not in the
router's capacity model. Two causes are left to judge next:

- the band's height: the strip under the middle columns is 8 um high, and
  run ``bank-crossings`` routed an 11 um band globally with no overflow;
- the hold buffers that the clock tree's repair puts on the band's input
  paths. The scratch detailed route of run ``bank-band-pins`` left 54
  violations before the tree; after the tree and its hold repair,
  ``bank-route`` left 772 in the same place.

A taller band changes the bank's outline and so the top's floorplan; it
waits for the next round of both levels. The box is not in the flow.
