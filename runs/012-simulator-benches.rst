Both benches in the simulator
=============================

Until now the team's simulator had run eight of the partition's twelve runs,
by hand. ``make sim-benches`` now runs every run of both testbenches in it, the
twelve of ``tr_reader_tb`` and the ten of ``tr_top_tb``, and every run passed.
The runs, tops and file lists are read from the design JSON and the sign-off
configuration, as sign-off's bench check reads them, and the first clock's
period (``+period_ns=0.68965``) is added last to each run. The target lives in
``tools/sim.mk``. The simulator's version, unchanged for this run, and its
command line are in the tools' README (sections Versions and Simulation).

Four runs went at a time (``SIM_JOBS=4``), each on one simulator thread with
seed 1 and a limit of 120 s. A run passes when the simulator exits with 0 and
the last line of its log is ``BENCH PASS``, with no ``BENCH FAIL``. The logs are
in ``build/sim/LEVEL/logs/``, and the version and result lines are kept in
``tools/logs/sim_benches.txt``.

Runs
----

=========  ======================  ======  ========
level      run                     result  time (s)
=========  ======================  ======  ========
tr_reader  ``test=workload``       pass    1.1
tr_reader  ``test=latency``        pass    0.8
tr_reader  ``test=offset``         pass    0.9
tr_reader  ``test=stall``          pass    0.8
tr_reader  ``test=replay``         pass    0.7
tr_reader  ``test=params``         pass    0.6
tr_reader  ``test=reset``          pass    0.5
tr_reader  ``test=cases,group=1``  pass    0.9
tr_reader  ``test=cases,group=2``  pass    0.9
tr_reader  ``test=cases,group=3``  pass    1.0
tr_reader  ``test=cases,group=4``  pass    0.8
tr_reader  ``test=cases,group=5``  pass    1.0
tr_top     ``test=workload``       pass    2.9
tr_top     ``test=latency``        pass    1.9
tr_top     ``test=reset_core``     pass    1.5
tr_top     ``test=reset_cfg``      pass    2.0
tr_top     ``test=reset_buf``      pass    1.5
tr_top     ``test=axi``            pass    3.9
tr_top     ``test=replay``         pass    2.3
tr_top     ``test=cases,group=1``  pass    2.6
tr_top     ``test=cases,group=2``  pass    2.5
tr_top     ``test=cases,group=3``  pass    1.9
=========  ======================  ======  ========

::

  sim: 22 runs, 22 passed, 0 failed, 9.2 s with 4 jobs

The runs add up to 33 s, and the whole target took 11.3 s of wall time at four
jobs, listing and compiling included. Two earlier runs of the same target took
7.7 and 9.1 s. The machine was shared at a load of 10 to 14, so the times vary
by a few seconds.

=====================  ================  ==============
runs in the simulator  before            now
=====================  ================  ==============
tr_reader              8 of 12, by hand  12 of 12, make
tr_top                 none of 10        10 of 10, make
=====================  ================  ==============

As a check on the simulator itself, both benches were also built once in
Verilator from the same file lists, and every run printed the same lines in
both. The only difference was trailing blanks that Verilator prints after an
empty string in the replay latency lines of the two latency runs.

Bad input
---------

With ``tests/faults/request_dropped.patch`` applied to a scratch copy of the
sources, the target failed. The partition's twelve runs passed and all ten of
the top's failed. Nine of them also failed the bench's own checks and printed
``BENCH FAIL``. The workload run did not. Its last lines were::

  test workload: 4215 cycles, beats 568 568 568 568, 2706 pass-through beats, 0 errors
  BENCH PASS

It failed only because the simulator exited with 1, after the handshake
assertions in ``cfg_core_link`` had failed, ``a_request_held`` 375 times::

  FAIL tr_top test=workload: exit 1 (log build/sim/tr_top/logs/test-workload.log)
  sim: 22 runs, 12 passed, 10 failed, 14.6 s with 4 jobs

So the exit status must be checked as well as the last line. Three more bad
inputs failed as they should. With a limit of 2 s, the top's ``workload``,
``axi`` and ``cases,group=1`` runs were stopped and failed as timed out. With a
simulator command that does not exist, all twelve partition runs failed. A
job count of 8 was refused.

CI
--

The target adds about 10 s to a CI run of 20 to 35 minutes, under 1%, so it
fits. It does not change whether CI meets its 30-minute aim, and CI now runs it
as the step ``sim-benches``.

Not run
-------

Only seed 1 was run, in four states. Random start states, the netlists, and
sign-off's coverage and mutants were not run in the simulator. The sign-off
configuration lists no extra benches, so there were none to run. These runs
do not replace sign-off's bench check, which stays in Verilator.
