for script in ("flow/clock_sites.py", "flow/pad_delays.py"):
    exec(open(script).read())
