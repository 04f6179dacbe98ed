foreach obstruction $::partition_steering {
  odb::dbObstruction_destroy $obstruction
}
