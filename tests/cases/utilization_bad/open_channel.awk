# The north-west cluster moves 5 um north, which widens the channel below it.
$1 == "-" && $2 == "u_cluster1" && $5 == "FIXED" {
  $8 = $8 + 5000
}
{
  print
}
