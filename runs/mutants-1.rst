Mutants and coverage
====================

Sign-off's coverage and mutant checks passed on the first testbench (commit
f2440f3, inside ``make check``), but five mutants survived::

    survivor 16 (all): rtl/chest_toggle_receive.sv:18: u_cdc.u_commit_receive.req_sync stuck at 0 in 'req_sync ^ ack'
    survivor 23 (all): rtl/chest_seq.sv:371: u_seq.stage[2] stuck at 0 in 'stage[i] != 2'd3'
    survivor 96 (control): rtl/chest_interp.sv:356: the value after 'ops_more <= 1'b0;' stuck at 1
    survivor 105 (control): rtl/chest_interp.sv:510: 'op_symbol == 4'd0' inverted
    survivor 108 (control): rtl/chest_interp.sv:190: u_interp.rd_more stuck at 1

Each was applied to a copy of the RTL and run through all eleven
bench runs.

16 lets the commit receiver take the snapshot whenever its acknowledge is
high, so after an odd number of commits the core copies a new snapshot before
its request has crossed. Every commit of the old reset sweep came straight
after a reset, with one configuration. The fabric reset run now starts a
commit of a second configuration at the edge where ``hrst_n`` is first seen
low, and checks that the next slot runs under the first. The mutant fails it
with 289 wrong estimate beats.

105 adds the Doppler sums over data symbols 1 to 11 instead of symbol 0. The
class changes only when eleven times the sum overflows its 28 bits, which no
old case reached. The levels run now has an 80-PRB slot at near full scale,
where the mutant reports class 1 for both streams and the model 0.

23, 96 and 108 change no port. 23 also arms lane 1's read hold on a stage-4
butterfly, but the next DFT's first stage rewrites every hold before any read
checks one. 96 never clears ``ops_more``, but after the last operation no
data is buffered and no extra operation is pending, so nothing more issues.
108 makes one extra hold-RAM read after the last pair, whose data no
operation uses, and it cannot meet an unload because the sequencer never
unloads during interpolation. A trace of every output on every edge of both
clocks matched the unmutated RTL in all eleven runs; the reasoning above, not
the trace, is what covers every input.

With the two new checks (commit 18ef849), ``signoff run --only bench,mutants``
gave bench 15 of 15 and mutants 2 of 2, with 29 of 30 caught over all
modules and 18 of 20 in control logic, and only 23, 96 and 108 surviving.
Gate-level simulation and coverage were not rerun with the new checks.
