{
  "top": "fill_segment",
  "model": "transition",
  "faults": "faults.txt"
}
