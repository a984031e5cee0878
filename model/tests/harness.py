#!/usr/bin/env python3
# =============================================================================
# harness.py  Plain runner for the reference model tests
# =============================================================================
import glob
import importlib
import os
import sys
import traceback

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

TESTS = os.path.dirname(os.path.abspath(__file__))
MODEL = os.path.dirname(TESTS)
for path in (MODEL, TESTS):
    if path not in sys.path:
        sys.path.insert(0, path)


def run_checks(namespace, bad):
    """Run every test_ function, or every bad_ function, which must fail."""
    prefix = "bad_" if bad else "test_"
    names = [name for name in namespace if name.startswith(prefix) and callable(namespace[name])]
    failures = 0
    for name in names:
        try:
            namespace[name]()
        except AssertionError as error:
            if bad:
                reason = str(error).splitlines()[0] if str(error) else ""
                print(f"FAILS AS IT SHOULD  {name}  {reason}")
            else:
                failures += 1
                print(f"FAIL  {name}")
                traceback.print_exc()
        except Exception:
            failures += 1
            print(f"ERROR {name}")
            traceback.print_exc()
        else:
            if bad:
                failures += 1
                print(f"PASSED ON BAD INPUT  {name}")
            else:
                print(f"PASS  {name}")
    return len(names), failures


def run(namespace, argv):
    total, failures = run_checks(namespace, "--bad" in argv)
    print(f"{total - failures} of {total} as expected")
    sys.exit(1 if failures or not total else 0)


def main(argv):
    total = 0
    failures = 0
    for path in sorted(glob.glob(os.path.join(TESTS, "test_*.py"))):
        module = importlib.import_module(os.path.basename(path)[:-3])
        count, failed = run_checks(vars(module), "--bad" in argv)
        total += count
        failures += failed
    print(f"{total - failures} of {total} as expected")
    sys.exit(1 if failures or not total else 0)


if __name__ == "__main__":
    main(sys.argv)
