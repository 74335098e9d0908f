# Kit views of one corner, for a session that reads a saved stage
foreach lib $::env(LIBS) { read_liberty $lib }
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
set_thread_count $::env(THREADS)
