#!/usr/bin/env python3
"""Output bank runs in ngspice."""
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time


# Keep each ngspice to one thread, so that the jobs are the thread count
ONE_THREAD = dict(os.environ, OMP_NUM_THREADS="1")


def fail(text):
    print(f"sso_run: FAIL {text}")
    sys.exit(1)


# Run one deck, keeping ngspice's own output and a status file beside the log
def run(ngspice, directory, entry, timeout):
    deck = directory / entry["deck"]
    log = directory / entry["log"]
    status = {"name": entry["name"], "returncode": None, "timeout": False}
    log.unlink(missing_ok=True)
    begin = time.monotonic()
    with open(directory / f"{entry['name']}.out", "w") as output:
        try:
            result = subprocess.run([ngspice, "-b", "-o", log.name, deck.name], cwd=directory, env=ONE_THREAD,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
            status["returncode"] = result.returncode
        except subprocess.TimeoutExpired:
            status["timeout"] = True
    status["seconds"] = round(time.monotonic() - begin, 1)
    (directory / f"{entry['name']}.status").write_text(json.dumps(status))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int)
    parser.add_argument("--ngspice", default="ngspice")
    args = parser.parse_args()

    manifest_path = args.out / "manifest.json"
    if not manifest_path.is_file():
        fail(f"{manifest_path} is missing (run sso_deck.py first)")
    if not shutil.which(args.ngspice):
        fail(f"{args.ngspice} is not installed")
    manifest = json.loads(manifest_path.read_text())
    simulation = manifest["parameters"]["simulation"]
    jobs = min(args.jobs or simulation["jobs"], 4)
    timeout = simulation["timeout"]
    for entry in manifest["runs"]:
        (args.out / f"{entry['name']}.status").unlink(missing_ok=True)

    # Run the decks, the slowest first: bank runs, slow corner, weak drives
    order = sorted(manifest["runs"], key=lambda entry: (entry["kind"] != "bank", entry["corner"] != "slow",
                                                        int(re.search(r"(\d+)mA", entry["drive"]).group(1))))
    print(f"sso_run: {len(manifest['runs'])} runs, {jobs} at a time, {timeout} s each at most")
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run, args.ngspice, args.out, entry, timeout) for entry in order]
        for future in concurrent.futures.as_completed(futures):
            status = future.result()
            if status["timeout"]:
                text = f"ran past {timeout} s"
            elif status["returncode"] != 0:
                text = f"stopped with status {status['returncode']}"
            else:
                text = "finished"
            print(f"sso_run: {status['name']} {text} after {status['seconds']} s")
            if text != "finished":
                failed.append(status["name"])
    if failed:
        fail(f"ngspice did not finish {', '.join(sorted(failed))}")
    print("sso_run: every run finished")


if __name__ == "__main__":
    main()
