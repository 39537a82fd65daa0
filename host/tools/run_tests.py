#!/usr/bin/env python3
# Unit and smoke test runner
import os
import sys
import unittest

HOST = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = os.path.join(HOST, "tests")
sys.path[:0] = [HOST, TESTS]

# collect both kinds, so that an empty folder fails rather than passes
loader = unittest.TestLoader()
suite = unittest.TestSuite()
for pattern in ("test_*.py", "smoke_*.py"):
    suite.addTests(loader.discover(TESTS, pattern=pattern, top_level_dir=TESTS))

result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
passed = result.testsRun - failed - len(result.skipped)
print(f"{passed} passed, {failed} failed, {len(result.skipped)} skipped")
if result.testsRun == 0:
    print("FAIL host tests: no test ran")
    sys.exit(1)
if failed or result.skipped:
    print("FAIL host tests")
    sys.exit(1)
print("PASS host tests")
