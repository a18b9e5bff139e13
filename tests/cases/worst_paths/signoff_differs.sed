# Sign-off setup figure 6 ps above the timer session's
s/"setup_slack_func_SS_ns": 0\.025667/"setup_slack_func_SS_ns": 0.031667/
