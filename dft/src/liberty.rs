// =============================================================================
// liberty.rs: cell pins and functions from Liberty
// =============================================================================

use std::collections::HashMap;

#[derive(Clone, Copy, PartialEq, Eq, Debug)]
pub enum Direction {
    Input,
    Output,
    Inout,
}

#[derive(Clone, Debug)]
pub struct Pin {
    pub name: String,
    pub direction: Direction,
    pub function: Option<String>,
}

#[derive(Clone, Debug, Default)]
pub struct Cell {
    pub name: String,
    pub pins: Vec<Pin>,
    pub sequential: bool,
    pub clock_gate: bool,
}

impl Cell {
    pub fn pin(&self, name: &str) -> Option<&Pin> {
        self.pins.iter().find(|pin| pin.name == name)
    }
}

pub type Library = HashMap<String, Cell>;

// Group headers and simple attributes, read line by line
pub fn read(path: &str, library: &mut Library) -> Result<(), String> {
    let text = std::fs::read_to_string(path).map_err(|error| format!("{path}: {error}"))?;
    let mut stack: Vec<(String, String)> = Vec::new();
    let mut cell: Option<Cell> = None;
    let mut pin: Option<Pin> = None;
    for raw in text.lines() {
        let line = raw.trim();
        if line.is_empty() || line.starts_with("/*") || line.starts_with('*') {
            continue;
        }
        if line.ends_with('{') {
            let head = line.trim_end_matches('{').trim();
            let (kind, name) = match head.find('(') {
                Some(open) => {
                    let close = head.rfind(')').unwrap_or(head.len());
                    (head[..open].trim().to_string(), head[open + 1..close].trim().trim_matches('"').to_string())
                }
                None => (head.to_string(), String::new()),
            };
            match kind.as_str() {
                "cell" if stack.len() == 1 => cell = Some(Cell { name: name.clone(), ..Default::default() }),
                "pin" | "bus" if cell.is_some() && stack.len() == 2 => {
                    pin = Some(Pin { name: name.clone(), direction: Direction::Input, function: None })
                }
                "ff" | "latch" | "statetable" if cell.is_some() => cell.as_mut().unwrap().sequential = true,
                _ => {}
            }
            stack.push((kind, name));
            continue;
        }
        if line.starts_with('}') {
            let (kind, _) = stack.pop().ok_or_else(|| format!("{path}: unbalanced braces"))?;
            if (kind == "pin" || kind == "bus") && stack.len() == 2 {
                if let (Some(cell), Some(pin)) = (cell.as_mut(), pin.take()) {
                    cell.pins.push(pin);
                }
            }
            if kind == "cell" && stack.len() == 1 {
                if let Some(cell) = cell.take() {
                    library.insert(cell.name.clone(), cell);
                }
            }
            continue;
        }
        if let Some(colon) = line.find(':') {
            let key = line[..colon].trim();
            let value = line[colon + 1..].trim().trim_end_matches(';').trim().trim_matches('"').to_string();
            if let Some(pin) = pin.as_mut() {
                if stack.len() == 3 {
                    match key {
                        "direction" => {
                            pin.direction = match value.as_str() {
                                "input" => Direction::Input,
                                "output" => Direction::Output,
                                _ => Direction::Inout,
                            }
                        }
                        "function" => pin.function = Some(value),
                        _ => {}
                    }
                }
            } else if let Some(cell) = cell.as_mut() {
                if key == "clock_gating_integrated_cell" {
                    cell.clock_gate = true;
                }
            }
        }
    }
    if !stack.is_empty() {
        return Err(format!("{path}: {} groups left open", stack.len()));
    }
    Ok(())
}

// =============================================================================
// Functions
// =============================================================================

#[derive(Clone, Debug, PartialEq)]
pub enum Expr {
    Const(bool),
    Var(String),
    Not(Box<Expr>),
    And(Vec<Expr>),
    Or(Vec<Expr>),
    Xor(Box<Expr>, Box<Expr>),
}

pub fn parse_function(text: &str) -> Result<Expr, String> {
    let tokens: Vec<char> = text.chars().filter(|c| !c.is_whitespace()).collect();
    let mut position = 0;
    let expr = parse_or(&tokens, &mut position)?;
    if position != tokens.len() {
        return Err(format!("unparsed function '{text}' at {position}"));
    }
    Ok(expr)
}

fn parse_or(tokens: &[char], position: &mut usize) -> Result<Expr, String> {
    let mut terms = vec![parse_xor(tokens, position)?];
    while *position < tokens.len() && (tokens[*position] == '+' || tokens[*position] == '|') {
        *position += 1;
        terms.push(parse_xor(tokens, position)?);
    }
    Ok(if terms.len() == 1 { terms.pop().unwrap() } else { Expr::Or(terms) })
}

fn parse_xor(tokens: &[char], position: &mut usize) -> Result<Expr, String> {
    let mut left = parse_and(tokens, position)?;
    while *position < tokens.len() && tokens[*position] == '^' {
        *position += 1;
        let right = parse_and(tokens, position)?;
        left = Expr::Xor(Box::new(left), Box::new(right));
    }
    Ok(left)
}

fn parse_and(tokens: &[char], position: &mut usize) -> Result<Expr, String> {
    let mut terms = vec![parse_unary(tokens, position)?];
    while *position < tokens.len() && (tokens[*position] == '*' || tokens[*position] == '&') {
        *position += 1;
        terms.push(parse_unary(tokens, position)?);
    }
    Ok(if terms.len() == 1 { terms.pop().unwrap() } else { Expr::And(terms) })
}

fn parse_unary(tokens: &[char], position: &mut usize) -> Result<Expr, String> {
    let token = *tokens.get(*position).ok_or("function ends early")?;
    let mut expr = if token == '!' {
        *position += 1;
        Expr::Not(Box::new(parse_unary(tokens, position)?))
    } else if token == '(' {
        *position += 1;
        let inner = parse_or(tokens, position)?;
        if tokens.get(*position) != Some(&')') {
            return Err("missing )".into());
        }
        *position += 1;
        inner
    } else if token == '0' || token == '1' {
        *position += 1;
        Expr::Const(token == '1')
    } else if token.is_alphanumeric() || token == '_' {
        let start = *position;
        while *position < tokens.len() && (tokens[*position].is_alphanumeric() || tokens[*position] == '_') {
            *position += 1;
        }
        Expr::Var(tokens[start..*position].iter().collect())
    } else {
        return Err(format!("unexpected '{token}'"));
    };
    while *position < tokens.len() && tokens[*position] == '\'' {
        *position += 1;
        expr = Expr::Not(Box::new(expr));
    }
    Ok(expr)
}
