r10: first make signoff of release 1.1, at commit 5d5ff6c
=========================================================

Run r10 was the first ``make -j2 signoff`` of release 1.1, in a fresh
clone of commit 5d5ff6c with an empty folder as HOME and an environment of
``PATH`` and ``HOME`` only, followed by ``make handoff``. It took 3,646 s
and ended with::

   MAKE SIGNOFF FAIL: check-cases-all slice_eco:OPEN

Every step passed but the last. The ECO'd lane and adapt gave SIGNOFF
PASS, and the ECO'd slice SIGNOFF OPEN on its frozen check, which the
README describes under Release 1.1. The step ``check-cases-all`` failed on
one case::

   port_budget_tightened: FAIL, no flat timing in build/checks/flat/func_SS: run make flat-timing
   CHECK CASES FAIL: port_budget_tightened

Cause
-----

The case takes the flat timing that ``make flat-timing`` leaves, and
looked for it in ``build/checks/flat``, release 1.0's folder. Release 1.1
keeps its flat timing in ``build/checks/flat_eco``, and the cases did not
get that folder from make. The development build had both folders, so the
case passed there. The port budget report itself passed in the same run,
on release 1.1's flat timing.

Fix
---

Commit 462bf6d gives every case ``FLAT_WORK`` from the release settings.
With it, the case failed the tightened budget on the exchange outputs, as
it should, on r10's build::

   CHECK PORT BUDGETS: FAIL (192 findings)
   port_budget_tightened: PASS, the report failed on the exchange outputs

Run r11 repeats the whole ``make signoff`` at the fixed commit. Every
figure of r10's sign-off reports and own checks equals r11's, but the
simulation times.
