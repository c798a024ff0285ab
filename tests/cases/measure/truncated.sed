# Layout cut off in the middle of its components
/^COMPONENTS/,$ {
  /^    - _1[0-9]*_ /q
}
