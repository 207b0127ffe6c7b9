B stepping's whole sign-off
===========================

``signoff run signoff/joint_detector_b.toml --record`` ran in the working checkout on the B stepping's
layout of commit 48e3aca, built by ``make bstep`` on a base whose DEF and netlist equal those of the
clean-checkout run of commit c1712be. It ended::

    SIGNOFF PASS joint_detector_b: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.316 ns at ss, hold +0.023 ns, power 188.5 mW, IR drop 0.064%, no DRC violation, LVS clean,
coverage 99.4% and 98.9%, mutants 93.3% and 85.0%, with the frozen check against the base's DEF
(ports, clock tree, placement, base layers, pins, pin order, outline, and li1 with 28 nets under
``except``). The run took 88 minutes, most of it in the kit's DRC deck. Its figures are in
``runs/signoff.csv``.

Not run: a clean-checkout ``make signoff`` of both levels together, and either level's ``--release``
run.
