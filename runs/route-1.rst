Runs route-1 and route-2: global routing of the trial
=====================================================

Global route on the trial outline (core 2,037.60 x 1,357.02 um), OpenROAD at 8 threads, in a
separate build folder. Signals route on Metal2 to Metal5 and the clock on Metal4 and Metal5.

Run route-1 (the database of run cts-1, the grt stage as first written) used the global-route
layer adjustments of 0.65 on Metal2, 0.50 on Metal3 and 0.15 on Metal4 and Metal5, the values
that 'closing: tool traps between a stock flow and sign-off' of the sign-off command's help gives
for this kit at size. It ended with 1,168 overflowed edges after 50 rounds, and the stage
failed after 552 s. The congestion report put the overflow over the macros, where Metal2 to
Metal4 have no capacity, and at the mouths of the channels: with 13 macros, the free area
outside them cannot give up 65% of its Metal2 tracks.

Run route-2 used 0.45, 0.30, 0.10 and 0.10 and routed with 0 overflow in 1 min 47 s. The
stage's antenna repair then put 122 diodes in, and the incremental global route after them
stopped with GRT-0232. Antenna repair therefore moved to the detailed-route stage, which
repairs after each detailed route. An earlier attempt of this run read the constraints before
``::clock_tree_built`` was set, so the port budgets counted from the clock port rather than the
mean register arrival, and it reported port hold misses of up to -1.434 ns that were not real;
the stage now sets the flag before it loads the database.
