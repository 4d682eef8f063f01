function fail(message) {
  print "activity_window: " message > "/dev/stderr"
  failed = 1
  exit 1
}

BEGIN {
  header = 1
  depth = 0
  blocks = 0
  edges = 0
}

# HEADER
header && $1 == "$scope" {
  depth++
  scope[depth] = $3
  path = scope[1]
  for (i = 2; i <= depth; i++)
    path = path "/" scope[i]
  print
  next
}

header && $1 == "$upscope" {
  depth--
  print
  next
}

header && $1 == "$var" {
  if (path == top && $5 == "clock_toggle")
    toggle_id = $4
  if (path == design && $5 == "clk" && $3 == 1)
    clock_id = $4
  if (path == design || index(path, design "/") == 1)
    kept[$4] = 1
  print
  next
}

header && $1 == "$enddefinitions" {
  header = 0
  if (toggle_id == "" || clock_id == "")
    fail("no clock_toggle in " top " or no clk in " design)
  if (toggle_id == clock_id)
    fail("clock_toggle and clk share one identifier")
  print
  next
}

header {
  print
  next
}

# VALUE CHANGES
# The dump is cut at end_ps, the end of the window.
/^#/ {
  time = substr($0, 2) + 0
  if (time > end_ps) {
    print "#" end_ps
    closed = 1
    exit 0
  }
  blocks++
  print
  next
}

# The first block holds every initial value, the clock's too; later clock lines come from the toggle.
substr($0, 2) == clock_id && substr($0, 1, 1) ~ /[01xz]/ {
  if (blocks == 1) {
    clock_value = substr($0, 1, 1)
    print
  }
  next
}

# Values outside the design are dropped. A real value of the bench whose identifier begins
# with "#" would otherwise read as a time.
/^[bBrR]/ {
  if ($2 in kept)
    print
  next
}

substr($0, 2) in kept {
  print
}

substr($0, 2) == toggle_id && substr($0, 1, 1) ~ /[01]/ && blocks > 1 {
  clock_value = (clock_value == "1") ? "0" : "1"
  print clock_value clock_id
  edges++
}

END {
  if (failed)
    exit 1
  if (!closed)
    fail("the dump ends before " end_ps " ps")
  if (clock_value == "" || edges == 0)
    fail("no clock edge in the window")
  print "activity_window: " blocks " time steps, " edges " clock edges" > "/dev/stderr"
}
