end_trial -undo
