Release 1.1
===========

Release 1.1 adds the ten-bank derivative ``hsb_b10`` to the two eight-bank
revisions of release 1.0, whose netlist and layouts it keeps byte for byte.
Run 42 is ``make signoff SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_FLAGS=--release
SIGNOFF_CORES=5`` in a clean clone, with ``build/`` linked to an empty folder
under ``/var/cache``, beside the locked limits so that the lock is compared.

The clone was made at commit 666abda, and its build started there. Before its
sign-off runs began it was fast-forwarded to commit 9baf79f, which adds the
derivative's figures to ``runs/signoff.csv`` and changes only the README, two
run records and two targets of ``scripts/scripts.mk`` that ``make signoff``
does not use. No input of any build stage differs between the two commits, so
9baf79f is the commit of release 1.1.

RESULTS

LEFT
