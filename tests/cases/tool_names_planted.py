"""Planted case of make tool-names-check-fail (written by hand): a simulator's name as a default
(line 6, reported); the option name and its value, and the variable name, are allowed."""
import argparse
import klayout.db as db
parser = argparse.ArgumentParser()
parser.add_argument("--verilator", default="verilator")
args = parser.parse_args()
command = [args.verilator, "--binary"]  # VERILATOR of tools/dft_tools.mk
