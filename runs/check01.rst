check01: the floorplan check on a bad input
===========================================

The floorplan check ran on the DEF of place02 with one data macro turned (u_data_w2_b1
from N to FN, which puts its pins on the east edge). It failed as it should, with exit
code 1:

.. code-block:: text

   PASS utilization: 56.2% of the core at the start, target 56%
   PASS outline: core 232.63 x 176.85 um, aspect 1.32
   FAIL macros: u_data_w2_b1/u_macro turned MY
   PASS keep_outs: no cell east of x 133.24 or on a macro or tag channel
   PASS regions: main and checker fences 10.80 um apart, every cell inside its own
   PASS pins: 638 ports on their edges
   PASS scan: 17 chains, 14662 flops, region chains 463 464 464 464 464 464 464 464 and 1358 1358 1358 1358 1358 1358 1358 1359
   PASS layers: signals M2-M7, supply mesh on M8 and M9
   7 passed, 1 failed

On the unchanged DEF all eight items pass. Earlier runs of the check also failed on a
fault of the flow, cells of the main copy outside its region (the region script, see
place01), and on one of its own, chains that seemed to stop at CKINVDC inverters, which
the tracer did not yet pass through. Run without its two DEFs, the check prints its usage
and fails.
