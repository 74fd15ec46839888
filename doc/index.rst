DVE Depth Combiner
==================

The combiner receives four keyed layers over LVDS links, orders the layers
and their shadows by reciprocal depth at every pixel, antialiases their
intersections and composites them front to back into a fill and key pair
for the 3G-SDI serializers. It is built for the LFE5U-85F-8 in the CABGA381
package.

.. toctree::
   :maxdepth: 2

   specification
   interface
   delay_memory
   clocks
   pins
   floorplan
   timing_budgets
   link
   bsg
   depth
   handover
   lanes
   output
   registers
   behaviour
   depth_image
   model
   verification
   design_review
   known_issues
