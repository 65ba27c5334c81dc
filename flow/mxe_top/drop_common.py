import json
import os
import re
import subprocess
import sys
import tomllib


def figure(report, name):
    value = json.load(open(report))["figures"][name]
    return value["value"] if isinstance(value, dict) else value


def power_sources(path):
    return tomllib.load(open(path, "rb"))["power"]["sources"]


def run_script(script, **variables):
    """The script in OpenROAD on one thread, with the variables added to the environment."""
    return subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                          env=dict(os.environ, **variables), capture_output=True, text=True)


def stop(message, run):
    sys.exit(f"{message}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")


def run_solver(script, failure, log=None, **variables):
    """The solver's run and the worst drop it reports, in % of the supply."""
    run = run_script(script, **variables)
    if log is not None:
        log.write_text(run.stdout + run.stderr)
    found = re.search(r"Percentage drop\s*:\s*([0-9.]+)", run.stdout)
    if run.returncode != 0 or not found:
        stop(failure, run)
    return run, float(found[1])
