# expect: does not end where its library group ends
# The hold model cut off after its first 5,000 lines, as by a full disk.
NR <= 5000 { print }
