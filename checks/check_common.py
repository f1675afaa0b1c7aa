# ------------------------------------------------------------------
# check_common.py  Tool runs, records and pending rows
# ------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import tempfile
import time

MET = 0
UNMET = 1
CANNOT_RUN = 2

PENDING_KEY_WIDTH = 22


class CannotRun(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"{what} {path} does not exist")
    if not os.access(path, os.R_OK) or os.path.getsize(path) == 0:
        raise CannotRun(f"{what} {path} is empty or unreadable")
    return path


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CannotRun(f"{name} is not installed")
    return path


# A build product is named with its time stamp, which tells the flow run
def stamped(name, path=None):
    written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path or name)))
    return f"{name} ({written})"


def run_tool(command, log_path, timeout_s, cwd=None, env=None):
    need_tool(command[0])
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    try:
        result = subprocess.run(command, cwd=cwd, env=env, timeout=timeout_s,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace")
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log_path, "w") as log:
            log.write(output)
        raise CannotRun(f"{command[0]} timed out after {timeout_s} s (log {log_path})")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        tail = " | ".join(result.stdout.strip().splitlines()[-3:])
        raise CannotRun(f"{command[0]} exited with {result.returncode} (log {log_path}): {tail}")
    return result.stdout


def write_record(path, script, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as record:
        record.write(f"Written by checks/{script} (make check-own).\n")
        for line in lines:
            record.write(line + "\n")


# ------------------------------------------------------------------
# Pending list
# ------------------------------------------------------------------

# Other checks keep rows in the same file, so only the row of this key
# is replaced, and the new file is renamed over the old in one step.
def set_pending(path, key, reason):
    if path == "none":
        return
    need_file(path, "pending list")
    with open(path) as pending:
        rows = pending.read().splitlines()
    new_row = None if reason is None else f"{key.ljust(PENDING_KEY_WIDTH - 1)} {reason}"
    kept = []
    replaced = False
    for row in rows:
        fields = row.split()
        if fields and fields[0] == key:
            if new_row is not None and not replaced:
                kept.append(new_row)
            replaced = True
            continue
        kept.append(row)
    if new_row is not None and not replaced:
        kept.append(new_row)
    handle, temporary = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(path)))
    with os.fdopen(handle, "w") as pending:
        pending.write("\n".join(kept) + "\n")
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)


# ------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------

def finish(key, script, verdict, figure_lines, record, pending, pending_reason):
    for line in figure_lines:
        print(f"{key}: {line}")
    write_record(record, script, figure_lines)
    set_pending(pending, key, None if verdict == MET else pending_reason)
    print(f"{key}: {'PASS' if verdict == MET else 'FAIL'}")
    sys.exit(verdict)


def cannot_run(key, script, reason, record, pending, figure_lines=(), pending_reason=None):
    for line in figure_lines:
        print(f"{key}: {line}")
    print(f"{key}: cannot run: {reason}", file=sys.stderr)
    try:
        write_record(record, script, list(figure_lines) + [f"not measured: {reason}"])
        set_pending(pending, key, pending_reason or f"not measured: {reason}")
    except (OSError, CannotRun) as error:
        print(f"{key}: {error}", file=sys.stderr)
    print(f"{key}: FAIL (cannot run)")
    sys.exit(CANNOT_RUN)
