#!/usr/bin/env python3
# ============================================================================
# eco2_goal.py
# Rerouted-net goal of release 1.4 against its patch
# ============================================================================
"""The goal on nets_rerouted in the sign-off configuration must equal the
number of nets that the patch connects, as the patch summary lists them."""

import argparse
import json
import sys
import tomllib


def fail(message):
    print(f"eco2_goal: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True)
parser.add_argument("--summary", required=True)
args = parser.parse_args()

try:
    config = tomllib.load(open(args.config, "rb"))
    summary = json.load(open(args.summary))
    nets = summary["nets_changed"]
except (OSError, ValueError, KeyError) as error:
    fail(str(error))
goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
if len(goals) != 1 or "max" not in goals[0]:
    fail(f"{args.config} has {len(goals)} goals on nets_rerouted with a maximum")
if goals[0]["max"] != len(nets):
    fail(f"{args.config} bounds nets_rerouted at {goals[0]['max']}, the patch connects {len(nets)} nets")
print(f"eco2_goal: nets_rerouted is bounded at the {len(nets)} nets that the patch connects")
