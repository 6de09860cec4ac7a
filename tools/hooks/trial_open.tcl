# a trial that trial_undo takes back with its wiring
begin_trial
