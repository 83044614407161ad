# Before routing: the time that placement ended, for the seed times, and then the locked routes of
# the SDRAM DQ and DQM pad nets (flow/pad_route.py), whose time counts as routing
exec(open("flow/stage_time.py").read())
exec(open("flow/pad_route.py").read())
