set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
