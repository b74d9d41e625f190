# OpenROAD session runner for the block scripts

import os
import subprocess
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run(script, variables, log_path, prefix, threads=3, timeout=1800, echo=None):
    """Run a Tcl script in openroad, copy its log and return (exit status, lines).

    Lines that start with one of echo's prefixes are printed as they come.
    """
    environment = dict(os.environ, OWN_ROOT=str(ROOT), **variables)
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), str(ROOT / "scripts" / script)]
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment, cwd=ROOT)
        except OSError as error:
            return 127, [f"cannot start openroad: {error}"]
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.daemon = True
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            lines.append(line)
            if echo and line.startswith(tuple(echo)):
                print(line if line.startswith(prefix) else f"{prefix}: {line}", flush=True)
        status = process.wait()
        if not watchdog.is_alive():
            return 124, lines + [f"openroad did not finish within {timeout} s"]
        watchdog.cancel()
    return status, lines
