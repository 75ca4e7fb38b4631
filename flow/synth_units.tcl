# Unit boundaries for synthesis

# Mark every unit instance to be kept through flattening
foreach unit $::env(FSYNC_UNITS) {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}
