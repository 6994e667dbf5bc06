{
  "top": "wells_top",
  "files": ["tests/cases/wells_smallest/wells_top.v"],
  "inc": []
}
