Partition mutants with sign-off 1.6d
====================================

The sign-off command on this machine is now 1.6d, so the partition's mutant checks ran again on their own
(`--only mutants`, a folder of their own, patience 4), on the files of commit 24003e4 before they were committed, to try the `tool:` row again.

.. code-block:: text

   SIGNOFF PARTIAL tracker_part (not signed off): 0 passed; open: mutants
   all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

The same six survivors stood (1, 10, 11, 19, 20 and 22). Every one of their proof logs ends with "Reached limit
on the number of timeframes (8)"; with earlier versions the CPU limit had ended some of them. The row in the
pending list says so, and the whole run of release 1.0 showed the same six endings. The project's mutant proof
(`make check-mutant-proof`) passed 15 of 15 on the same RTL afterwards.

Retried on 2026-12-23 with sign-off 1.6d, on the release 1.2 build of commit b9e19ed (`--only mutants`, a
folder of its own, patience 4): the all-module draw again caught 24 of 30, the same six survivors stood, and
six proof logs end with "Reached limit on the number of timeframes (8)". The row stays.
