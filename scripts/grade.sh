# Top configuration and figure suffix of the speed grade in $grade, for the own check scripts
case $grade in
  1125)
    suffix=""
    ;;
  1250)
    suffix=_1250
    ;;
  *)
    echo "GRADE is 1125 or 1250, not '$grade'"
    exit 2
    ;;
esac
config=signoff/osb_top$suffix.toml
