#!/usr/bin/env python3
# ============================================================================
# bad_ack_reset.py
# Writes reset_core with the reset of finding S1 moved before the acknowledge
# ============================================================================
#
# bad_ack_reset.py FOLDER
#
# The core reset falls at the accept edge, before the core acknowledges the
# request, which the Interface Specification (section 3.5) holds and serves
# after the plane clear. The program still tells the bench that the request
# was acknowledged, so the bench expects the abort of finding S1 and must fail
# when the frame comes.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import cases  # noqa: E402

cases.ACK_RESET_PS = 0
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
case = cases.case_reset_core()
case.write(folder)
print("reset_core with the core reset at the accept edge written to", folder)
