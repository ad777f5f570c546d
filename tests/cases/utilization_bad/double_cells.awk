# Every logic cell of the cluster but the scan flops gets a twin in its place, which adds their area again.
# The file is read twice: the first pass counts the twins for the COMPONENTS line.
FNR == 1 {
  pass++
}
/^COMPONENTS / {
  inside = 1
}
/^END COMPONENTS/ {
  inside = 0
}
pass == 1 {
  if (inside && $1 == "-" && $3 ~ /_ASAP7_75t_/ && $3 !~ /^(TAPCELL|SDF)/) {
    twins++
  }
  next
}
/^COMPONENTS / {
  print "COMPONENTS", $2 + twins, ";"
  next
}
{
  print
}
inside && $1 == "-" && $3 ~ /_ASAP7_75t_/ && $3 !~ /^(TAPCELL|SDF)/ {
  $2 = $2 "_twin"
  print
}
