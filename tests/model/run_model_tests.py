#!/usr/bin/env python3
# Model self-test runner

import importlib
import sys
import time
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))
sys.path.insert(0, str(HERE))


def main():
    selected = sys.argv[1:]
    failures = []
    count = 0
    start = time.time()
    for path in sorted(HERE.glob("test_*.py")):
        module = importlib.import_module(path.stem)
        for name in sorted(dir(module)):
            if not name.startswith("test_"):
                continue
            if selected and not any(word in f"{path.stem}.{name}" for word in selected):
                continue
            count += 1
            began = time.time()
            try:
                getattr(module, name)()
            except Exception:
                failures.append(f"{path.stem}.{name}")
                print(f"FAIL {path.stem}.{name}")
                traceback.print_exc()
            else:
                print(f"pass {path.stem}.{name} ({time.time() - began:.1f} s)", flush=True)
    print(f"{count - len(failures)} of {count} model tests passed in {time.time() - start:.1f} s")
    if count == 0:
        print("no tests ran")
        return 1
    for failure in failures:
        print(f"missed: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
