# Lockyer-SHP

Lockyer-SHP is the transmit token-bucket shaper array of a 2x400G SmartNIC: 4,096 queues in eight switchable slices (`shp_slice`, VDD_SW) and an always-on top (`shp_top`, VDD_AON), in ASAP7 at 900 MHz.

Test command: `make ci` (called by `.ci/run`). Required tool: the installed `signoff` command, the project's sign-off; only SIGNOFF PASS is signed off.

## Closed
- The locked limits are in `signoff/` and equal the specification's (`signoff lock` passes).
- The port and register contract is in `doc/interface.rst`.
- The Python reference model (`model/shp_model.py`) and its self-tests of review cases R2, R5, R7 and R8 pass.

## Open
Nothing is signed off. Not landed yet: the RTL of both levels, the testbench, the constraints, the flow and `signoff/*.toml`. The specification (`doc/specification.rst`) and the review table (`doc/design_review.rst`) have landed, but no RTL has been tested against them. No layout exists, so there is no layout picture and no table of measured results.
