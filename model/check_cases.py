#!/usr/bin/env python3
import argparse
import filecmp
import pathlib
import sys
import tempfile

import gen_cases


def case_files(root):
    return sorted(
        path.relative_to(root).as_posix()
        for path in root.rglob("*")
        if path.is_file() and path.parent != root
    )


def compare(expected_root, actual_root):
    expected = case_files(expected_root)
    actual = case_files(actual_root)
    problems = []
    for name in sorted(set(expected) - set(actual)):
        problems.append(f"missing from {actual_root}: {name}")
    for name in sorted(set(actual) - set(expected)):
        problems.append(f"not generated: {name}")
    for name in sorted(set(expected) & set(actual)):
        if not filecmp.cmp(expected_root / name, actual_root / name, shallow=False):
            problems.append(f"differs: {name}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that the committed cases match the generator.")
    parser.add_argument("--cases", type=pathlib.Path, default=gen_cases.CASES_DIR)
    args = parser.parse_args(argv)

    with tempfile.TemporaryDirectory() as scratch:
        generated = pathlib.Path(scratch)
        gen_cases.main(["--out", str(generated)])
        problems = compare(generated, args.cases)

    for problem in problems:
        print(problem)
    if problems:
        print(f"{len(problems)} case files do not match the generator; run model/gen_cases.py")
        return 1
    print(f"{len(case_files(args.cases))} case files match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
