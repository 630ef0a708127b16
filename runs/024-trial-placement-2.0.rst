Run 024: trial placement of release 2.0
=======================================

``make synth floorplan place``, ``make check-place`` and ``make placed-paths``
ran on the netlist of run 023 (commit ``dbb9c1c``) at 6 threads, in the frozen
outline with the macros and pins of release 1.x. Timing is at SS with the
constraints of mode ``func`` (OCV derates, 28 ps setup uncertainty), scan
flops swapped in and stitched, clock gates in place, ideal clocks and wires
estimated from placement.

The placement check passes every item but one::

   check-place: FAIL utilization                  60.9% of a 59770.4 um2 core, at most 60% (outline sized for 52%)
   check-place: INFO placed utilization           68.3% after scan, buffers and repair
   check-place: PASS scan chains                  32 chains, 43290 flops, one domain each
   check-place: PASS reserved M7 tracks           1804 of 7214 tracks obstructed

The ``clk`` chains now hold 1,386 to 1,388 flops (1,064 to 1,069 in release
1.1), and the ``ring_clk`` chain 321.

Placed timing misses the aim of about 5% of the period (47 ps):

.. list-table::
   :header-rows: 1

   * - start and end unit
     - failing endpoints
     - worst slack (ps)
   * - interpolator to blender
     - 29
     - -79.3
   * - quarter-pel engine, inside
     - 18
     - -42.3
   * - interpolator, inside
     - 19
     - -29.7
   * - ``w_ref`` port to its skid buffer
     - 161
     - -27.7
   * - half-pel engine, inside
     - 2
     - -13.9
   * - blender to temporal filter
     - 2
     - -5.8

WNS is -79.3 ps and TNS -3,492 ps. On release 1.1's RTL the same synthesis
and placement gave -53.3 ps and -1,828 ps. The worst path starts at the
interpolator's group register (``stage_group``), whose fan-out selects each
lane's weights in the blender's first stage, so it is an RTL fix in the
interpolator's last stage or the blender's first. The quarter-pel engine's
centre filter input, which a separate placement of the refinement branch put
at -16.6 ps, came out at -42.3 ps here, so its margin moves with placement.

Commit ``87bd27f``, placed again the same way, fixes that path in the RTL. Each
blend lane's horizontal weight is now looked up from the interpolator's stage
before and held in a register per lane, so the group register drives 24
weight registers instead of every lane's weighting. The bench gives the same
figures (16 of 16), and placed timing at SS comes within the aim:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbb9c1c``
     - ``87bd27f``
   * - WNS, TNS (ps)
     - -79.3, -3,492
     - -29.7, -540
   * - worst group
     - interpolator to blender, 29 endpoints
     - interpolator inside, 18 endpoints (vertical filter)
   * - synthesized cells, cell area
     - 160,902, 26,169 um2
     - 161,488, 26,243 um2
   * - starting utilization (core sizing script)
     - 61.1%
     - 61.2%

Not done in this run: clock tree, routing and sign-off. The utilization is
the next work, and the first full flow waits for it.
