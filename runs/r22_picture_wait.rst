The picture-start wait of the command intake
============================================

A one-line fault in the core's picture-start acknowledge passed every run
of the testbench. This record gives why, the tests added for it, and what
they show on the RTL and on a copy of the RTL with the fault. The RTL is
unchanged.

The fault
---------

In ``rtl/ibc_block_seq.sv`` the acknowledge ``pic_ack`` toggles once for
each picture start that the core applies::

    if (pic_apply) begin          // the fault: if (!(pic_apply)) begin
      pic_ack <= !pic_ack;
    end

With the fault it toggles on every clk_core cycle that applies no picture
start and holds on the cycle that applies one.

Why no run showed it
--------------------

The intake samples ``pic_ack`` on clk_cmd, a quarter of clk_core. Between
two clk_cmd edges the faulty acknowledge toggles four times less once per
picture start applied, so at every clk_cmd edge it equals the correct one
exclusive-or a constant: the parity of the clk_core edges from the core
domain leaving reset to the clk_cmd edges.

- With an even parity nothing that clk_cmd samples changes, and no output
  in the function mode can show the fault.
- With an odd parity the intake takes the acknowledge as already given.
  Its wait after a picture start (Myeik-IBC specification, section
  *Command intake*) ends as soon as the picture start is pushed, and the
  next commands are decoded against the earlier picture's size while the
  core still works on the earlier picture.

The ports show the odd case only when the earlier picture still has
loop-filter beats to come at the picture start, a set of another size
waits for the new picture, and the first commands of the new picture are
decoded differently with the old size. The twelve runs before this
record pass with the fault, so none of them met all three with an odd
parity; the runs that change sets at a picture start (``ring``,
``commit_status``) drain the earlier picture before it. The bench's command
monitor had no rule on the number of commands taken behind a picture
start.

Tests
-----

Command monitor, in every run
   After a picture start the cmd port takes at most two more commands while
   a beat of an earlier picture is still to come on the loop-filter port.
   The core counts a unit as completed when its last beat is taken at the
   loop-filter port, so this is the wait of the specification seen at the
   ports. A third command fails the run.

``picture_wait``, at the end of ``reset_phase`` and alone by its ``+test`` name
   Four rounds. Each starts with a core reset whose pin rises after E28, so
   that the block leaves reset at F3, in another of the four clk_core cycles
   of the clk_cmd period, which gives both parities above. The ring's
   128x128 set comes back into the core, CTU 0 of a picture goes in, and a
   192x128 set is committed and waits (``STATUS`` 011). CTUs 1 to 3 of the
   128x128 picture follow with large blocks, then a picture start, three
   external 64x64 blocks in CTUs 0, 1 and 2 of the 192x128 picture (CTU 2
   lies right of the earlier picture's edge) and CTUs 3 to 5. Every beat is
   checked against the bench's reference, and ``STATUS`` against the set in
   use and the flags. A round whose picture start finds no beat of the
   earlier picture to come fails as a bench error, so the test cannot pass
   without the wait being exercised.

Results
-------

At ``37eb323`` (the tests; RTL as at F8), ``signoff run
signoff/myeik_ibc.toml --only lock,design,bench,coverage,mutants``: bench 16
of 16 items, with 5.982 and 11.968 cycles per block as before; coverage
99.846% of lines and 99.813% of branches (the tracker's full-queue branch is
still not reached); mutants 29 of 30 and 19 of 20 in control logic, with
survivors 6 and 101 as in r09. In ``reset_phase`` every round's picture
start finds 768 beats of the earlier picture to come and exactly two
commands are taken behind it. Run alone with ``+seed=1`` to ``+seed=3`` (the
bench as the ``signoff`` run builds it), every round passes with 100 to 768
beats to come and two commands behind the picture start.

On a copy of the same RTL with the fault, ``signoff run
signoff/myeik_ibc.toml --only lock,design,bench`` (with the tests as in
``37eb323`` but for the error message built in one ``$sformatf`` and no
``+test=picture_wait`` entry): bench 15 of 16 items. ``reset_phase`` fails
in its first ``picture_wait`` round::

    ERROR cmd port took a third command after the start of picture 44 while
    beat 2 of unit (80,56) of picture 43 was still to come on the loop-filter port
    ERROR loop-filter beat 0 of unit (128,0) in block 1594, CTU 2 of picture 44 differs

and stops at its eighth error. Run alone with seeds 1 to 3 it fails in round
0 each time, with the third command and then loop-filter beats of CTU 2 or
CTU 3 of the new picture that differ. The other eleven runs pass with the
fault, as before.

Not run
-------

The gate-level runs (``gatesim``) need the final netlist of a release run
and were not run with these tests; release run F8's 24 of 24 items predate
them.
