# Simulator runs for the project's checks

import os
import re
import signal
import subprocess
import threading
import time


# Run the simulator with a time-out, echo the bench's lines that match echo, and keep the whole output
def simulate(command, log_path, timeout, echo, say, stop):
    say(f"simulating, log in {log_path}")
    started = time.time()
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            stop(f"cannot start the simulator: {error}")
        expired = threading.Event()

        def kill():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if re.search(echo, line):
                print("  " + line.rstrip("\n"), flush=True)
        status = process.wait()
        timer.cancel()
    if expired.is_set():
        stop(f"the simulation ran past {timeout} s")
    say(f"simulation ended with status {status} after {time.time() - started:.0f} s")
    return status, lines
