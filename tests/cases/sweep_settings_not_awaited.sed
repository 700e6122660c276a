# The sequencer takes the head of the queue while a settings write is still crossing.
s/head_pop = core_ready \&\& !settings_wait;/head_pop = core_ready;/
