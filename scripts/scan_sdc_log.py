#!/usr/bin/env python3
# ============================================================================
# scan_sdc_log.py : fail on SDC objects that match nothing
# ============================================================================

import re
import sys

log = open(sys.argv[1], errors="replace").read()
match = re.search(r"^SDC BEGIN$(.*?)^SDC END$", log, re.S | re.M)
if not match:
    print("SDC CHECK FAIL: the log holds no SDC section")
    sys.exit(1)

# Any message while the SDC is read is a name that matched nothing or a
# command that did not apply.
messages = [line for line in match.group(1).splitlines()
            if re.search(r"warning|error|not found", line, re.I)]
for line in messages:
    print(f"sdc: {line}")
if messages:
    print(f"SDC CHECK FAIL: {len(messages)} messages while the constraints were read")
    sys.exit(1)
print("SDC CHECK PASS")
