=======================================================
r69: the faults check of commit e00b8d7 on r67's layout
=======================================================

1 Run
=====

``signoff run signoff/dtu.toml --only faults`` in a fresh clone of commit
e00b8d7, whose TAP capture check has 22 cases and whose configuration adds
the fault tap_state_gate, with the build folder of CI run r68. That build
holds the layout of commit cd912e3 byte for byte as sign-off run r67 made
it. The command plants each fault in a copy of the project and its build
and runs the fault's command there, after the same command on a clean copy.

2 Result
========

The check passed, 21 of 21 faults caught, in 480 s:

.. code-block:: text

   PASS  faults       21 of 21 items passed, 479 s
           note: 2 faults are planted only at a release
   tap_shift_gate   the command exited with 2 and printed 'TAP CAPTURE FAIL cases=22'
                    (TAP CAPTURE FAIL cases=22 errors=1 first: u_tap.dr[5])
   tap_state_gate   the command exited with 2 and printed 'TAP CAPTURE FAIL cases=22'
                    (TAP CAPTURE FAIL cases=22 errors=4 first: u_tap.state[1])
   read_data_reset  caught by bench:run/test=reset_cdc+reset_in_read,seed=7

Before the run, the same TAP capture check passed on the clean layout in 35
s, and failed with 4 errors on the dual of the gate ahead of
u_tap.state[2]/D, which no fault plants.

3 Not run
=========

* This is not a whole sign-off run: it is the faults check alone, on a
  layout built at an earlier commit whose flow inputs are the same. Release
  1.3 needs a whole ``make signoff`` of a commit with this check.
