# Environment and files that a check needs, named in its errors by ::check_name

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$::check_name: $name is not set"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file readable $path]} {
    error "$::check_name: cannot read $path"
  }
  return $path
}
