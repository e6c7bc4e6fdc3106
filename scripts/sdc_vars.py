#!/usr/bin/env python3
# Prints the constraint variables of one mode of a sign-off configuration as NAME=VALUE words, for
# the flow and the own checks. Fails when the mode or its variables are missing.
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: sdc_vars.py CONFIG MODE")
config, mode = sys.argv[1:]
with open(config, "rb") as source:
    settings = tomllib.load(source)
for entry in settings.get("mode", []):
    if entry.get("name") == mode:
        variables = entry.get("vars")
        if not variables:
            sys.exit(f"{config}: mode {mode} has no vars")
        print(" ".join(f"{name}={value}" for name, value in variables.items()))
        sys.exit(0)
sys.exit(f"{config}: no mode {mode}")
