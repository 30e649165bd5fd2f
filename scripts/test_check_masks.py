#!/usr/bin/env python3
"""Self-test of check_masks.py on small streams made here.

A cell with an M1 pin is placed in a top cell as the base stepping. Each
case makes a respin from it and states the verdict that the check must
give:

* a new M2 wire and a via whose M1 part lies inside the pin: pass;
* an extra M1 shape: fail;
* a via whose M1 part sticks out of the pin: fail;
* the cell moved by one grid step: fail;
* a changed shape inside the cell on V0: fail.

The via off the pin is also checked under the names C0 and C1, which the
messages must carry in place of A0 and B0.
"""

import os
import subprocess
import sys
import tempfile

import klayout.db as kdb

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_masks.py")
M1, V0, V1, M2 = (19, 0), (18, 0), (21, 0), (20, 0)


def build(path, extra_m1=None, via_at=None, cell_x=0, v0_shift=0, m2=False):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    layers = {key: layout.layer(*key) for key in (M1, V0, V1, M2)}
    gate = layout.create_cell("GATE")
    # M1 pin 18 nm wide, 200 nm tall; a V0 cut under it
    gate.shapes(layers[M1]).insert(kdb.Box(0, 0, 72, 800))
    gate.shapes(layers[V0]).insert(kdb.Box(0 + v0_shift, 100, 72 + v0_shift, 172))
    via = layout.create_cell("VIA_VIA12")
    via.shapes(layers[M1]).insert(kdb.Box(-36, -44, 36, 44))
    via.shapes(layers[V1]).insert(kdb.Box(-36, -36, 36, 36))
    via.shapes(layers[M2]).insert(kdb.Box(-56, -36, 56, 36))
    top = layout.create_cell("cieza_ce")
    top.insert(kdb.CellInstArray(gate.cell_index(), kdb.Trans(cell_x, 0)))
    # The base's own via on the pin
    top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(36, 400)))
    if via_at is not None:
        top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(*via_at)))
    if m2:
        top.shapes(layers[M2]).insert(kdb.Box(0, 560, 2000, 632))
    if extra_m1 is not None:
        top.shapes(layers[M1]).insert(extra_m1)
    layout.write(path)


def verdict(directory, name, names=(), **changes):
    base = os.path.join(directory, "base.gds")
    respin = os.path.join(directory, f"{name}.gds")
    build(respin, **changes)
    command = [sys.executable, CHECK, base, respin]
    if names:
        command += ["--names", *names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode not in (0, 1):
        print(result.stdout + result.stderr)
        raise SystemExit(f"test_check_masks: {name}: check could not run ({result.returncode})")
    return result.returncode == 0, result.stdout


def main():
    cases = [
        ("metal_only", True, {"via_at": (36, 596), "m2": True}),
        ("extra_m1", False, {"extra_m1": kdb.Box(200, 0, 272, 400)}),
        ("via_off_pin", False, {"via_at": (36, 780), "m2": True}),
        ("cell_moved", False, {"cell_x": 4}),
        ("v0_changed", False, {"v0_shift": 8}),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as directory:
        build(os.path.join(directory, "base.gds"))
        if not verdict(directory, "same")[0]:
            print("test_check_masks: identical streams do not pass")
            failures += 1
        for name, expect_pass, changes in cases:
            passed = verdict(directory, name, **changes)[0]
            ok = passed == expect_pass
            failures += not ok
            print(f"test_check_masks: {name}: {'pass' if passed else 'fail'} "
                  f"(expected {'pass' if expect_pass else 'fail'}) {'OK' if ok else 'WRONG'}")

        # Name the steppings C0 and C1
        passed, output = verdict(directory, "named", names=("C0", "C1"), via_at=(36, 780), m2=True)
        ok = not passed and "only in C1" in output and "B0" not in output and "A0" not in output
        failures += not ok
        print(f"test_check_masks: named: {'pass' if passed else 'fail'}, "
              f"{'names C0 and C1' if ok else 'wrong names or verdict'} {'OK' if ok else 'WRONG'}")
    total = len(cases) + 2
    print(f"test_check_masks: {total - failures} of {total} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
